# Flat setup timing of both levels at placement, and the same run on broken inputs

.PHONY: flat-timing flat-timing-fails flat-extract

FLAT_DIR ?= build/flat
FLAT_THREADS ?= 4
FLAT_PARTITIONS ?= u_pair0 u_pair1 u_pair2 u_pair3 u_pair4 u_pair5 u_pair6 u_pair7
FLAT_SDC ?= constraints/eu_regfile_func.sdc
FLAT_ENV = env TMPDIR=/tmp FLAT_THREADS=$(FLAT_THREADS) FLAT_PARTITIONS="$(FLAT_PARTITIONS)"

# The placed databases are read as they stand. They are no prerequisites,
# because a prerequisite would let make rerun the flow stages behind them.
flat-extract:
	@mkdir -p $(FLAT_DIR)
	@for level in bank_pair eu_regfile; do \
	  test -f build/$$level/5_dpl.odb || { echo "FAIL build/$$level/5_dpl.odb is missing"; exit 1; }; \
	  $(FLAT_ENV) FLAT_STEP=extract FLAT_DIR=$(FLAT_DIR) FLAT_LEVEL=$$level \
	    FLAT_INPUT=build/$$level/5_dpl.odb FLAT_NETLIST=build/$$level/1_synth.v \
	    FLAT_SDC=constraints/$${level}_func.sdc \
	    $$(test $$level = eu_regfile && echo PNR_BLOCK_LIBS=build/bank_pair/views/bank_pair_CORNER.lib) \
	    openroad -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/extract_$$level.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/extract_$$level.log; exit 1; }; \
	  grep -q "^EXTRACTED $$level" $(FLAT_DIR)/extract_$$level.log \
	    || { echo "FAIL extraction of $$level did not finish"; exit 1; }; \
	done

flat-timing: flat-extract
	@start=$$(date +%s); \
	$(FLAT_ENV) FLAT_STEP=time FLAT_DIR=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(FLAT_DIR)/flat_timing.log; exit 1; }; \
	grep "^FLAT TIMING" $(FLAT_DIR)/flat_timing.log \
	  || { echo "FAIL no summary in $(FLAT_DIR)/flat_timing.log"; exit 1; }; \
	echo "timing took $$(( $$(date +%s) - start )) s, report in $(FLAT_DIR)/flat_timing.log"

# Two broken inputs, each of which must stop the run: a top netlist that
# lost u_pair3, and the top's parasitics read in place of the partition's.
flat_case = \
	if $(FLAT_ENV) FLAT_STEP=time FLAT_DIR=$(FLAT_DIR)/$(1) FLAT_SDC=$(FLAT_SDC) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)/flat_timing.log 2>&1; then \
	  echo "flat timing passed $(2)"; exit 1; fi; \
	grep -q "^FAIL $(3)" $(FLAT_DIR)/$(1)/flat_timing.log \
	  || { tail -n 5 $(FLAT_DIR)/$(1)/flat_timing.log; echo "flat timing failed $(2) for another reason"; exit 1; }; \
	echo "flat timing fails on $(2), as it should"

flat-timing-fails: flat-extract
	@rm -rf $(FLAT_DIR)/missing_partition $(FLAT_DIR)/wrong_spef
	@mkdir -p $(FLAT_DIR)/missing_partition $(FLAT_DIR)/wrong_spef
	@sed '/^ *bank_pair u_pair3 (/,/;/d' $(FLAT_DIR)/eu_regfile.v > $(FLAT_DIR)/missing_partition/eu_regfile.v
	@! grep -q "u_pair3 (" $(FLAT_DIR)/missing_partition/eu_regfile.v
	@cp $(FLAT_DIR)/bank_pair.v $(FLAT_DIR)/eu_regfile.spef $(FLAT_DIR)/bank_pair.spef $(FLAT_DIR)/missing_partition/
	@$(call flat_case,missing_partition,a netlist without u_pair3,partition u_pair3 is not a linked bank_pair)
	@cp $(FLAT_DIR)/eu_regfile.v $(FLAT_DIR)/bank_pair.v $(FLAT_DIR)/eu_regfile.spef $(FLAT_DIR)/wrong_spef/
	@cp $(FLAT_DIR)/eu_regfile.spef $(FLAT_DIR)/wrong_spef/bank_pair.spef
	@$(call flat_case,wrong_spef,the top's SPEF read for each partition,[0-9]* drivers without parasitics)
