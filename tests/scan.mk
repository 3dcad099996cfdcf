# Scan shift simulation of the routed top with its partitions (Icarus)

SCAN_DIR := build/scan
SCAN_NETLISTS := $(SCAN_DIR)/netlist/eu_regfile.v $(SCAN_DIR)/netlist/bank_pair.v
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/models/fakeram7_256x34.v
SCAN_CUT_CHAIN := 17

.PHONY: scan-sim scan-sim-fails

# SCAN_STAGE=5_dpl runs it on the placed databases
SCAN_STAGE ?= 8_final

$(SCAN_DIR)/netlist/%.v: build/%/$(SCAN_STAGE).odb scripts/scan_sim.py
	python3 scripts/scan_sim.py netlist $< $@

$(SCAN_DIR)/cells.v: $(SCAN_NETLISTS) scripts/scan_sim.py
	python3 scripts/scan_sim.py cells $@ $(SCAN_NETLISTS)

$(SCAN_DIR)/scan_chains.svh: $(SCAN_NETLISTS) scripts/scan_sim.py
	python3 scripts/scan_sim.py trace $(SCAN_NETLISTS) $@

# the ASAP7 models warn about every ifnone edge path, so only errors are shown
define scan_run
	iverilog -g2012 -s scan_tb -I $(SCAN_DIR) -I tests -o $(1)/scan.vvp tests/scan_tb.sv $(2) $(SCAN_MODELS) \
	  > $(1)/iverilog.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/iverilog.log; exit 1; }
	vvp -n $(1)/scan.vvp > $(1)/scan.log 2>&1 || true
endef

scan-sim: $(SCAN_NETLISTS) $(SCAN_MODELS) $(SCAN_DIR)/scan_chains.svh
	$(call scan_run,$(SCAN_DIR),$(SCAN_NETLISTS))
	@cat $(SCAN_DIR)/scan.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# the same bench on a copy of the top with two scan inputs of one chain swapped
scan-sim-fails: $(SCAN_NETLISTS) $(SCAN_MODELS) $(SCAN_DIR)/scan_chains.svh
	@mkdir -p $(SCAN_DIR)/cut
	python3 scripts/scan_sim.py cut $(SCAN_NETLISTS) $(SCAN_CUT_CHAIN) $(SCAN_DIR)/cut/eu_regfile.v
	@if python3 scripts/scan_sim.py trace $(SCAN_DIR)/cut/eu_regfile.v $(SCAN_DIR)/netlist/bank_pair.v \
	  $(SCAN_DIR)/cut/scan_chains.svh > $(SCAN_DIR)/cut/trace.log 2>&1; then \
	  echo "the chain trace passed a broken chain $(SCAN_CUT_CHAIN)"; exit 1; fi
	@grep -q 'on the chains' $(SCAN_DIR)/cut/trace.log \
	  || { cat $(SCAN_DIR)/cut/trace.log; echo "the chain trace failed for another reason"; exit 1; }
	$(call scan_run,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/eu_regfile.v $(SCAN_DIR)/netlist/bank_pair.v)
	@if grep -q '^SCAN PASS' $(SCAN_DIR)/cut/scan.log; then \
	  echo "scan-sim passed a broken chain $(SCAN_CUT_CHAIN)"; exit 1; fi
	@grep -E '^ +[0-9]+ .*FAIL$$' $(SCAN_DIR)/cut/scan.log | awk '{print $$1}' | tr '\n' ' ' \
	  | grep -qx '$(SCAN_CUT_CHAIN) ' || { cat $(SCAN_DIR)/cut/scan.log; \
	  echo "scan-sim did not fail exactly chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@echo "scan-sim fails on a broken chain $(SCAN_CUT_CHAIN) and only there, as it should"
