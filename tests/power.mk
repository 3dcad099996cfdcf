# Idle power ratio of the top with its partitions, and the same check on bad inputs

.PHONY: idle-power idle-power-fails power-extract power-vcd

POWER_DIR ?= build/power
POWER_THREADS ?= 3
POWER_LIMIT ?= 15
POWER_PARTITIONS ?= u_pair0 u_pair1 u_pair2 u_pair3 u_pair4 u_pair5 u_pair6 u_pair7
POWER_SDC ?= constraints/eu_regfile_func.sdc
POWER_SCOPE ?= eu_regfile_tb/dut

# Netlists and parasitics: final (routed, extracted here) or placed (from
# make flat-extract, estimated wires)
POWER_NETLISTS ?= final
POWER_INPUTS_final := build/eu_regfile/8_final.v build/bank_pair/8_final.v \
  $(POWER_DIR)/eu_regfile.spef $(POWER_DIR)/bank_pair.spef
POWER_INPUTS_placed := build/flat/eu_regfile.v build/flat/bank_pair.v \
  build/flat/eu_regfile.spef build/flat/bank_pair.spef
POWER_NETLIST_TOP ?= $(word 1,$(POWER_INPUTS_$(POWER_NETLISTS)))
POWER_NETLIST_PARTITION ?= $(word 2,$(POWER_INPUTS_$(POWER_NETLISTS)))
POWER_SPEF_TOP ?= $(word 3,$(POWER_INPUTS_$(POWER_NETLISTS)))
POWER_SPEF_PARTITION ?= $(word 4,$(POWER_INPUTS_$(POWER_NETLISTS)))

# Windows in core edges. The workload's stream is sustained from edge
# 1068 to 2268 after its warm-up, and the idle test idles from edge 420.
POWER_EDGES ?= 1000
POWER_WORKLOAD_FROM ?= 1200
POWER_IDLE_FROM ?= 600

POWER_ENV = env TMPDIR=/tmp POWER_DIR=$(POWER_DIR) POWER_THREADS=$(POWER_THREADS) POWER_LIMIT=$(POWER_LIMIT) \
  POWER_EDGES=$(POWER_EDGES) POWER_PARTITIONS="$(POWER_PARTITIONS)" POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_NETLIST_TOP=$(POWER_NETLIST_TOP) POWER_NETLIST_PARTITION=$(POWER_NETLIST_PARTITION) \
  POWER_SPEF_TOP=$(POWER_SPEF_TOP) POWER_SPEF_PARTITION=$(POWER_SPEF_PARTITION)

# Activity
#
# The bench needs Verilator, as in sign-off; Icarus 13 cannot elaborate its
# queues of structures.
POWER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_BENCH_FILES := tb/models/fakeram7_256x34.v tests/cases/icg_model.v tests/cases/and2_model.v $(POWER_RTL) \
  tb/eu_regfile_ref.sv tb/eu_regfile_tb.sv tests/power_dump.sv

$(POWER_DIR)/bench/bench: $(POWER_BENCH_FILES)
	@mkdir -p $(@D)
	verilator --timing --timescale 1ns/1ps --trace -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(@D) --cc --main --exe --build -j $(POWER_THREADS) --prefix Vbench \
	  --top-module eu_regfile_tb -o bench -Irtl -Itb $(POWER_BENCH_FILES) > $(@D)/verilator.log 2>&1 \
	  || { grep -A3 '%Error' $(@D)/verilator.log | head -n 20; exit 1; }

# $(1) run, $(2) first edge, $(3) required issue and writeback counts as an awk test
define power_dump
$(POWER_DIR)/$(1).vcd: $(POWER_DIR)/bench/bench
	$(POWER_DIR)/bench/bench +test=$(1) +period_ns=1.176 +power_vcd=$$@.tmp \
	  +power_from=$(2) +power_edges=$(POWER_EDGES) > $(POWER_DIR)/$(1)_bench.log 2>&1 || true
	@grep -q "^POWER WINDOW closed after edge $$$$(( $(2) + $(POWER_EDGES) - 1 ))" $(POWER_DIR)/$(1)_bench.log \
	  || { tail -n 5 $(POWER_DIR)/$(1)_bench.log; echo "FAIL the $(1) run ended before its window closed"; exit 1; }
	@grep "^POWER WINDOW edges" $(POWER_DIR)/$(1)_bench.log | awk '{ exit !($(3)) }' \
	  || { grep "^POWER WINDOW edges" $(POWER_DIR)/$(1)_bench.log; echo "FAIL the $(1) window is not what it should be"; exit 1; }
	@mv $$@.tmp $$@
	@grep "^POWER WINDOW edges" $(POWER_DIR)/$(1)_bench.log
endef
$(eval $(call power_dump,idle,$(POWER_IDLE_FROM),$$$$6 == 0 && $$$$8 == 0 && $$$$10 == 0))
$(eval $(call power_dump,workload,$(POWER_WORKLOAD_FROM),$$$$6 >= 0.45 * $$$$4 && $$$$8 > 0 && $$$$10 == 0))

power-vcd: $(POWER_DIR)/idle.vcd $(POWER_DIR)/workload.vcd

# Routed parasitics. The final databases are read as they stand and are no
# prerequisites, so that make never reruns a flow stage for them.
power-extract:
	@mkdir -p $(POWER_DIR)
	@for level in bank_pair eu_regfile; do \
	  test -f build/$$level/8_final.odb || { echo "FAIL build/$$level/8_final.odb is missing"; exit 1; }; \
	  env TMPDIR=/tmp POWER_STEP=extract POWER_LEVEL=$$level POWER_INPUT=build/$$level/8_final.odb \
	    POWER_SPEF=$(POWER_DIR)/$$level.spef PNR_NETLIST=build/$$level/8_final.v \
	    POWER_SDC=constraints/$${level}_func.sdc \
	    $$(test $$level = eu_regfile && echo PNR_BLOCK_LIBS=build/bank_pair/views/bank_pair_CORNER.lib) \
	    openroad -exit -no_init -threads $(POWER_THREADS) scripts/idle_power.tcl \
	    > $(POWER_DIR)/extract_$$level.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/extract_$$level.log; exit 1; }; \
	  grep -q "^EXTRACTED $$level" $(POWER_DIR)/extract_$$level.log \
	    || { echo "FAIL extraction of $$level did not finish"; exit 1; }; \
	done

POWER_EXTRACT := $(if $(filter final,$(POWER_NETLISTS)),power-extract)

# The limit is judged at SS, the specified corner; TT is reported only.
idle-power: power-vcd $(POWER_EXTRACT)
	@for corner in SS TT; do \
	  start=$$(date +%s); log=$(POWER_DIR)/idle_power_$$corner.log; \
	  limit=$$(test $$corner = SS && echo $(POWER_LIMIT) || echo none); \
	  $(POWER_ENV) POWER_CORNER=$$corner POWER_LIMIT=$$limit \
	    POWER_VCD_IDLE=$(POWER_DIR)/idle.vcd POWER_VCD_WORKLOAD=$(POWER_DIR)/workload.vcd \
	    sta -no_init -no_splash -exit scripts/idle_power.tcl > $$log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $$log || tail -n 5 $$log; grep "^IDLE POWER" $$log; exit 1; }; \
	  grep -E "^(idle|workload): " $$log; \
	  grep "^IDLE POWER corner $$corner " $$log || { echo "FAIL no result in $$log"; exit 1; }; \
	  echo "power at $$corner took $$(( $$(date +%s) - start )) s, report in $$log"; \
	done

# Two bad inputs, each of which must stop the run: the workload's dump
# given as the idle one, and a dump whose scopes are not the design's.
power_case = \
	if $(POWER_ENV) POWER_CORNER=SS POWER_DIR=$(POWER_DIR)/$(1) $(2) \
	  sta -no_init -no_splash -exit scripts/idle_power.tcl > $(POWER_DIR)/$(1)/idle_power.log 2>&1; then \
	  echo "idle power passed $(strip $(3))"; exit 1; fi; \
	grep -q "^FAIL $(4)" $(POWER_DIR)/$(1)/idle_power.log \
	  || { tail -n 5 $(POWER_DIR)/$(1)/idle_power.log; echo "idle power failed $(strip $(3)) for another reason"; exit 1; }; \
	grep "^FAIL" $(POWER_DIR)/$(1)/idle_power.log; \
	echo "idle power fails on $(strip $(3)), as it should"

idle-power-fails: power-vcd $(POWER_EXTRACT)
	@rm -rf $(POWER_DIR)/busy_idle $(POWER_DIR)/wrong_scope
	@mkdir -p $(POWER_DIR)/busy_idle $(POWER_DIR)/wrong_scope
	@$(call power_case,busy_idle,POWER_VCD_IDLE=$(POWER_DIR)/workload.vcd POWER_VCD_WORKLOAD=$(POWER_DIR)/workload.vcd,\
	  the workload's dump as the idle one,idle power is [0-9.]*% of the workload's)
	@sed 's/^\( *\$$scope module\) dut /\1 dut_copy /' $(POWER_DIR)/idle.vcd > $(POWER_DIR)/wrong_scope/idle.vcd
	@$(call power_case,wrong_scope,POWER_VCD_IDLE=$(POWER_DIR)/wrong_scope/idle.vcd POWER_VCD_WORKLOAD=$(POWER_DIR)/workload.vcd,\
	  a dump with no scope eu_regfile_tb/dut,idle: VCD annotates 0 of [0-9]* register outputs)
