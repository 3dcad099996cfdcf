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

# Flat timing, clock skew and insertion delay of the final databases, one
# sta session a corner. Only the slow corner judges skew and insertion; the
# fast one is reported alongside.

.PHONY: flat-final flat-final-extract flat-final-fails

FLAT_FINAL_DIR ?= build/flat_final
FLAT_FINAL_PAIR ?= build/bank_pair/8_final.odb
FLAT_FINAL_TOP ?= build/eu_regfile/8_final.odb
FLAT_CORNERS ?= slow fast

flat-final-extract:
	@mkdir -p $(FLAT_FINAL_DIR)
	@for entry in bank_pair:$(FLAT_FINAL_PAIR) eu_regfile:$(FLAT_FINAL_TOP); do \
	  level=$${entry%%:*}; input=$${entry#*:}; \
	  test -f $$input || { echo "FAIL $$input is missing"; exit 1; }; \
	  $(FLAT_ENV) FLAT_STAGE=final FLAT_STEP=extract FLAT_DIR=$(FLAT_FINAL_DIR) FLAT_LEVEL=$$level \
	    FLAT_INPUT=$$input FLAT_NETLIST=build/$$level/1_synth.v \
	    FLAT_SDC=constraints/$${level}_func.sdc \
	    $$(test $$level = eu_regfile && echo PNR_BLOCK_LIBS=build/bank_pair/views/bank_pair_CORNER.lib) \
	    openroad -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_FINAL_DIR)/extract_$$level.log 2>&1 \
	    || { tail -n 20 $(FLAT_FINAL_DIR)/extract_$$level.log; exit 1; }; \
	  grep "^EXTRACTED $$level" $(FLAT_FINAL_DIR)/extract_$$level.log \
	    || { echo "FAIL extraction of $$level did not finish"; exit 1; }; \
	done

# Reads the FLAT CLOCK lines of one log. Exit 0 when skew and insertion
# pass, 1 on a miss, 2 when a line is missing or does not parse.
flat_clock_check = awk -v corner=$(2) ' \
  BEGIN { number = "-?[0-9]+\\.[0-9]"; \
    head = "^FLAT CLOCK (clk|hclk) corner " corner " sinks [1-9][0-9]* insertion_ps " number " skew_ps " number } \
  !/^FLAT CLOCK / { next } \
  $$0 ~ head " limits [0-9]+ [0-9]+$$" && $$3 == "clk" { limited++; print; next } \
  $$0 ~ head " limits none$$" && $$3 == "hclk" { informed++; print; next } \
  $$0 ~ "^FLAT CLOCK clk corner " corner " (insertion|skew) PASS$$" { passed++; print; next } \
  $$0 ~ "^FLAT CLOCK clk corner " corner " (insertion|skew) MISS$$" { missed++; print; next } \
  { print "FAIL unparsed line: " $$0; unparsed++ } \
  END { if (unparsed || limited != 1 || informed != 1 || passed + missed != 2) { \
      print "FAIL clock summary of corner " corner " is incomplete"; exit 2 } \
    exit (missed ? 1 : 0) }' $(1)

# Reads the FLAT TIMING line of one log. Exit 0 when setup and hold slack
# are both at least zero, 1 on a miss, 2 when the line is missing or does
# not parse. A slack printed with a minus sign is a miss, -0.0 included.
flat_timing_check = awk -v corner=$(2) ' \
  BEGIN { number = "^-?[0-9]+\\.[0-9]+$$" } \
  !/^FLAT TIMING / { next } \
  { lines++ } \
  $$3 == "corner" && $$4 == corner && $$5 == "setup_wns_ps" && $$6 ~ number && $$9 == "hold_wns_ps" && $$10 ~ number { \
    parsed++; \
    print "FLAT TIMING corner " corner " setup " ($$6 ~ /^-/ ? "MISS" : "PASS") " " $$6 " ps"; \
    print "FLAT TIMING corner " corner " hold " ($$10 ~ /^-/ ? "MISS" : "PASS") " " $$10 " ps"; \
    missed = $$6 ~ /^-/ || $$10 ~ /^-/; next } \
  { print "FAIL unparsed line: " $$0 } \
  END { if (lines != 1 || parsed != 1) { print "FAIL timing summary of corner " corner " is incomplete"; exit 2 } \
    exit (missed ? 1 : 0) }' $(1)

flat_final_time = \
	$(FLAT_ENV) FLAT_STAGE=final FLAT_STEP=time FLAT_CORNER=$(2) FLAT_DIR=$(1) FLAT_SDC=$(FLAT_SDC) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(1)/flat_$(2).log 2>&1

flat-final: flat-final-extract
	@case " $(FLAT_CORNERS) " in *" slow "*) ;; *) echo "FAIL FLAT_CORNERS leaves out the slow corner"; exit 1;; esac; \
	missed=0; slack_missed=; \
	for corner in $(FLAT_CORNERS); do \
	  start=$$(date +%s); log=$(FLAT_FINAL_DIR)/flat_$$corner.log; \
	  $(call flat_final_time,$(FLAT_FINAL_DIR),$$corner) \
	    || { grep -E "^(FAIL|Error)" $$log || true; echo "FAIL flat timing at the $$corner corner stopped"; exit 1; }; \
	  grep -E "^(NOTE|FLAT TIMING)" $$log || true; \
	  grep -q "^FLAT TIMING corner $$corner " $$log || { echo "FAIL no timing summary in $$log"; exit 1; }; \
	  status=0; $(call flat_timing_check,$$log,$$corner) || status=$$?; \
	  test $$status -le 1 || exit 1; \
	  test $$status -eq 0 || slack_missed="$$slack_missed $$corner"; \
	  status=0; $(call flat_clock_check,$$log,$$corner) || status=$$?; \
	  test $$status -le 1 || exit 1; \
	  test $$corner != slow || missed=$$status; \
	  python3 scripts/endpoint_classes.py $(FLAT_FINAL_DIR)/failing_setup_$$corner.tsv 30 \
	    > $(FLAT_FINAL_DIR)/endpoint_classes_$$corner.rst || exit 1; \
	  head -n 1 $(FLAT_FINAL_DIR)/endpoint_classes_$$corner.rst; \
	  echo "$$corner corner took $$(( $$(date +%s) - start )) s, report in $$log"; \
	done; \
	test -z "$$slack_missed" || echo "FAIL flat setup or hold slack below zero at:$$slack_missed"; \
	test $$missed -eq 0 || echo "FAIL flat clock skew or insertion delay missed at the slow corner"; \
	test -z "$$slack_missed" && test $$missed -eq 0

# Broken inputs at the slow corner: the two above, a partition SPEF without
# its clock nets, a partition whose clock arrives a nanosecond late, and
# clk's setup and hold windows widened until paths fail.
flat_final_case = \
	if $(call flat_final_time,$(FLAT_FINAL_DIR)/$(1),slow); then \
	  echo "flat timing passed $(2)"; exit 1; fi; \
	grep -q "^FAIL $(3)" $(FLAT_FINAL_DIR)/$(1)/flat_slow.log \
	  || { tail -n 5 $(FLAT_FINAL_DIR)/$(1)/flat_slow.log; echo "flat timing failed $(2) for another reason"; exit 1; }; \
	echo "flat timing fails on $(2), as it should"

flat_final_inputs = eu_regfile.v bank_pair.v eu_regfile.spef bank_pair.spef eu_regfile.tree bank_pair.tree
flat_final_cases = missing_partition wrong_spef clock_parasitics late_partition setup_short hold_late

# $(1) case, $(2) what it is, $(3) Tcl case file, $(4) check that must miss
flat_slack_case = \
	log=$(FLAT_FINAL_DIR)/$(1)/flat_slow.log; \
	FLAT_CASE=$(3) $(call flat_final_time,$(FLAT_FINAL_DIR)/$(1),slow) \
	  || { grep -E "^(FAIL|Error)" $$log || true; echo "flat timing stopped on $(2)"; exit 1; }; \
	status=0; $(call flat_timing_check,$$log,slow) > $(FLAT_FINAL_DIR)/$(1)/check.log || status=$$?; \
	test $$status -eq 1 || { cat $(FLAT_FINAL_DIR)/$(1)/check.log; echo "flat timing check gave $$status on $(2), not a miss"; exit 1; }; \
	grep -q "^FLAT TIMING corner slow $(4) MISS" $(FLAT_FINAL_DIR)/$(1)/check.log \
	  || { cat $(FLAT_FINAL_DIR)/$(1)/check.log; echo "flat timing check missed $(2) for another reason"; exit 1; }; \
	echo "flat timing check fails on $(2), as it should"

flat-final-fails: flat-final-extract
	@cd $(FLAT_FINAL_DIR) && rm -rf $(flat_final_cases) && mkdir $(flat_final_cases)
	@for name in $(flat_final_inputs); do \
	  for case in $(flat_final_cases); do \
	    cp $(FLAT_FINAL_DIR)/$$name $(FLAT_FINAL_DIR)/$$case/; \
	  done; \
	done
	@sed '/^ *bank_pair u_pair3 (/,/;/d' $(FLAT_FINAL_DIR)/eu_regfile.v > $(FLAT_FINAL_DIR)/missing_partition/eu_regfile.v
	@! grep -q "u_pair3 (" $(FLAT_FINAL_DIR)/missing_partition/eu_regfile.v
	@$(call flat_final_case,missing_partition,a netlist without u_pair3,partition u_pair3 is not a linked bank_pair)
	@cp $(FLAT_FINAL_DIR)/eu_regfile.spef $(FLAT_FINAL_DIR)/wrong_spef/bank_pair.spef
	@$(call flat_final_case,wrong_spef,the top's SPEF read for each partition,[0-9]* drivers without parasitics)
	@awk -f tests/cases/spef_drop_clock_nets.awk $(FLAT_FINAL_DIR)/bank_pair.spef > $(FLAT_FINAL_DIR)/clock_parasitics/bank_pair.spef
	@! cmp -s $(FLAT_FINAL_DIR)/bank_pair.spef $(FLAT_FINAL_DIR)/clock_parasitics/bank_pair.spef
	@$(call flat_final_case,clock_parasitics,a partition SPEF without its clock nets,[0-9]* drivers without parasitics ([1-9][0-9]* on clock nets))
	@log=$(FLAT_FINAL_DIR)/late_partition/flat_slow.log; \
	FLAT_CASE=tests/cases/flat_clock_late.tcl $(call flat_final_time,$(FLAT_FINAL_DIR)/late_partition,slow) \
	  || { grep -E "^(FAIL|Error)" $$log || true; echo "flat timing stopped on a late partition clock"; exit 1; }; \
	status=0; $(call flat_clock_check,$$log,slow) || status=$$?; \
	test $$status -eq 1 || { echo "flat clock check gave $$status on a late partition clock, not a miss"; exit 1; }; \
	grep -q "^FLAT CLOCK clk corner slow insertion MISS" $$log \
	  && grep -q "latest late arrival .* u_pair5/" $$log \
	  || { echo "flat clock check missed a late partition clock for another reason"; exit 1; }; \
	echo "flat clock check fails on a late partition clock, as it should"
	@$(call flat_slack_case,setup_short,a setup window 700 ps short,tests/cases/flat_setup_short.tcl,setup)
	@$(call flat_slack_case,hold_late,a hold window 500 ps long,tests/cases/flat_hold_late.tcl,hold)
