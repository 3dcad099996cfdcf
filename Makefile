# eu_regfile: RTL to placement for bank_pair and the top, sign-off and own checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

LEVELS := bank_pair eu_regfile
SIGNOFF := signoff
CONFIG_bank_pair := signoff/bank_pair.toml
CONFIG_eu_regfile := signoff/eu_regfile.toml

.PHONY: all test test-flow selftest clean signoff signoff-level-bank_pair

all: test

# CI: sign-off of the sources at both levels, and the flow of bank_pair
# through global placement with its checks, in parallel
CI_CORES ?= 5

test:
	$(SIGNOFF) lock
	$(MAKE) --no-print-directory -j 3 test-rtl-bank_pair test-rtl-eu_regfile test-flow

define test_rtl
.PHONY: test-rtl-$(1)
test-rtl-$(1):
	@mkdir -p build
	$(SIGNOFF) run $(CONFIG_$(1)) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out build/signoff/$(1).rtl > build/test-rtl-$(1).log 2>&1 || { cat build/test-rtl-$(1).log; exit 1; }
	@cat build/test-rtl-$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call test_rtl,$(level))))

test-flow:
	$(MAKE) --no-print-directory selftest-cells selftest-model-checks selftest-model-min
	$(MAKE) --no-print-directory xcheck xcheck-fails
	$(MAKE) --no-print-directory check-gpl-bank_pair check-gpl-fails-bank_pair
	$(MAKE) --no-print-directory check-floorplan-bank_pair check-floorplan-fails-bank_pair
	$(SIGNOFF) run $(CONFIG_bank_pair) --early build/bank_pair/4_gpl.odb --out build/signoff/bank_pair.early
	$(MAKE) --no-print-directory synth-eu_regfile
	$(SIGNOFF) run $(CONFIG_eu_regfile) --early build/eu_regfile/1_synth.v --out build/signoff/eu_regfile.early

# The model's derated checks (flow/scripts/model_checks.py) on a two-pin
# model: the figures land in the right tables, and each broken input fails
# for its own reason.
MODEL_CASE := tests/cases/model_checks
selftest-model-checks:
	@mkdir -p build/selftest
	@python3 flow/scripts/model_checks.py $(MODEL_CASE).lib $(MODEL_CASE).csv --out build/selftest/model.lib \
	  > build/selftest/model.log || { cat build/selftest/model.log; exit 1; }
	@grep -q 'values("105.50000, 115.50000"' build/selftest/model.lib && grep -q 'values("13.00000")' build/selftest/model.lib \
	  || { echo "FAIL model_checks.py: figures not in their tables"; exit 1; }
	@echo "PASS model_checks.py adds the figures to their tables"
	@{ cat $(MODEL_CASE).csv; echo 'q,1,1,1,1'; } > build/selftest/model_no_arc.csv
	@python3 flow/scripts/model_checks.py $(MODEL_CASE).lib build/selftest/model_no_arc.csv --out build/selftest/model.lib \
	  > build/selftest/model_no_arc.log && grep -q '^note: 1 timed inputs have no check arc.*: q$$' build/selftest/model_no_arc.log \
	  || { echo "FAIL model_checks.py on a row for a pin without a check arc"; cat build/selftest/model_no_arc.log; exit 1; }
	@echo "PASS model_checks.py notes a row for a pin without a check arc"
	@python3 flow/scripts/model_checks.py $(MODEL_CASE).lib $(MODEL_CASE).csv --max-transition 320 --out build/selftest/model_mt.lib \
	  > build/selftest/model_mt.log || { cat build/selftest/model_mt.log; exit 1; }
	@test "$$(grep -c 'max_transition : 320;' build/selftest/model_mt.lib)" = 1 \
	  && grep -A2 'pin("d\[0\]")' build/selftest/model_mt.lib | grep -q 'max_transition : 320;' \
	  || { echo "FAIL model_checks.py: max_transition not on the data input alone"; exit 1; }
	@echo "PASS model_checks.py gives the data input, not the clock, a max_transition"
	@if python3 flow/scripts/model_checks.py build/selftest/model_mt.lib $(MODEL_CASE).csv --max-transition 320 \
	  --out build/selftest/model_bad.lib > build/selftest/model_bad.log; then echo "FAIL model_checks.py gives a pin a second max_transition"; exit 1; fi
	@grep -q 'MODEL CHECKS FAIL: .*already has a max_transition' build/selftest/model_bad.log \
	  || { echo "FAIL model_checks.py stopped on a second max_transition for another reason"; cat build/selftest/model_bad.log; exit 1; }
	@echo "PASS model_checks.py fails on a pin that has a max_transition already"
	@printf 'pin,setup_rise,setup_fall,hold_rise,hold_fall\ne[0],1,1,1,1\n' > build/selftest/model_other_pin.csv
	@printf 'pin,setup_rise,setup_fall,hold_rise,hold_fall\nd[0],,1,1,1\n' > build/selftest/model_no_figure.csv
	@printf 'pin,setup_rise,setup_fall,hold_rise,hold_fall\nd[0],inf,1,1,1\n' > build/selftest/model_inf.csv
	@sed 's/hold_rising/recovery_rising/' $(MODEL_CASE).lib > build/selftest/model_recovery.lib
	@sed 's/values("90.00000")/values(90.0 ps)/' $(MODEL_CASE).lib > build/selftest/model_unread.lib
	@printf 'pin,setup_rise,setup_fall,hold_rise,hold_fall\nd[0],1,1,1,1\ne[0],1,1,1,1\n' > build/selftest/model_unknown_pin.csv
	@for case in 'other_pin.csv:d\[0\] has a hold_rising arc and no derate figure' \
	  'unknown_pin.csv:1 rows name no pin of the model, first e\[0\]' \
	  'no_figure.csv:no setup_rise figure' 'inf.csv:not finite' \
	  'recovery.lib:recovery_rising is not handled' 'unread.lib:values statement'; do \
	  file=$${case%%:*}; reason=$${case#*:}; \
	  case $$file in *.csv) lib=$(MODEL_CASE).lib; csv=build/selftest/model_$$file;; \
	    *) lib=build/selftest/model_$$file; csv=$(MODEL_CASE).csv;; esac; \
	  if python3 flow/scripts/model_checks.py $$lib $$csv --out build/selftest/model_bad.lib \
	    > build/selftest/model_bad.log; then echo "FAIL model_checks.py passes model_$$file"; exit 1; fi; \
	  grep -Eq "MODEL CHECKS FAIL: .*$$reason" build/selftest/model_bad.log \
	    || { echo "FAIL model_checks.py stopped on model_$$file for another reason"; cat build/selftest/model_bad.log; exit 1; }; \
	  echo "PASS model_checks.py fails model_$$file"; \
	done

# The early-path companion of a model (flow/scripts/model_min.py) on the same
# two-pin model: q's clock-to-output table is lowered by its figure, and each
# broken input fails for its own reason.
selftest-model-min:
	@mkdir -p build/selftest
	@printf 'pin,early_rise,early_fall\nq,50,\n' > build/selftest/min_ok.csv
	@python3 flow/scripts/model_min.py $(MODEL_CASE).lib build/selftest/min_ok.csv --out build/selftest/min.lib \
	  > build/selftest/min.log || { cat build/selftest/min.log; exit 1; }
	@grep -q 'values("150.00000")' build/selftest/min.lib && grep -q 'library (case_slow_min)' build/selftest/min.lib \
	  && grep -q 'values("10.00000")' build/selftest/min.lib \
	  || { echo "FAIL model_min.py: clock-to-output not lowered, or a check table changed"; exit 1; }
	@echo "PASS model_min.py lowers the clock-to-output table and leaves the checks"
	@printf 'pin,early_rise,early_fall\nd[0],1,1\n' > build/selftest/min_other_pin.csv
	@printf 'pin,early_rise,early_fall\nq,50,\nr,1,1\n' > build/selftest/min_unknown_pin.csv
	@printf 'pin,early_rise,early_fall\nq,,50\n' > build/selftest/min_no_figure.csv
	@printf 'pin,early_rise,early_fall\nq,-5,\n' > build/selftest/min_negative.csv
	@printf 'pin,early_rise,early_fall\nq,250,\n' > build/selftest/min_too_early.csv
	@for case in 'other_pin:q has a rising_edge arc and no earliest figure' \
	  'unknown_pin:1 rows name no pin of the model, first r' 'no_figure:no early_rise figure' \
	  'negative:below 0' 'too_early:holds a negative delay'; do \
	  file=$${case%%:*}; reason=$${case#*:}; \
	  if python3 flow/scripts/model_min.py $(MODEL_CASE).lib build/selftest/min_$$file.csv --out build/selftest/min_bad.lib \
	    > build/selftest/min_bad.log; then echo "FAIL model_min.py passes min_$$file.csv"; exit 1; fi; \
	  grep -Eq "MODEL MIN FAIL: .*$$reason" build/selftest/min_bad.log \
	    || { echo "FAIL model_min.py stopped on min_$$file.csv for another reason"; cat build/selftest/min_bad.log; exit 1; }; \
	  echo "PASS model_min.py fails min_$$file.csv"; \
	done

# global placement checks, and the same checks on a constraint file that
# names a missing port. The level's repair Vt list loads the SLVT views,
# since bank_pair's port registers are SLVT from the floorplan on.
check-gpl-%: build/%/4_gpl.odb
	@mkdir -p build/$*/logs
	env $(filter PNR_REPAIR_VT=%,$($*_SETTINGS)) LEVEL=$* PNR_DIR=build/$* PNR_NETLIST=build/$*/1_synth.v PNR_SDC=build/$*/1_synth.sdc \
	  PNR_INPUT=build/$*/4_gpl.odb openroad -exit -no_init -threads 4 flow/scripts/gpl_checks.tcl \
	  > build/$*/logs/gpl_checks.log 2>&1 || { grep -E 'FAIL|rror' build/$*/logs/gpl_checks.log; exit 1; }
	@tail -n 1 build/$*/logs/gpl_checks.log

check-gpl-fails-%: build/%/4_gpl.odb
	@mkdir -p build/$*/logs
	cat build/$*/1_synth.sdc tests/cases/unmatched_port.sdc > build/$*/unmatched.sdc
	@if env $(filter PNR_REPAIR_VT=%,$($*_SETTINGS)) LEVEL=$* PNR_DIR=build/$* PNR_NETLIST=build/$*/1_synth.v PNR_SDC=build/$*/unmatched.sdc \
	  PNR_INPUT=build/$*/4_gpl.odb openroad -exit -no_init -threads 4 flow/scripts/gpl_checks.tcl \
	  > build/$*/logs/gpl_checks_bad.log 2>&1; then echo "gpl_checks passed a missing port"; exit 1; fi
	@grep -q "^FAIL constraint matches nothing.*no_such_port" build/$*/logs/gpl_checks_bad.log \
	  || { echo "gpl_checks failed the bad constraints for another reason"; exit 1; }
	@echo "gpl_checks fails on a constraint that matches nothing, as it should"

-include flow/synth.mk
-include flow/pnr.mk
-include model/model.mk
-include tests/xcheck.mk
-include tests/scan.mk
-include tests/flat.mk
-include tests/power.mk
-include tests/handoff.mk

# sign-off groups that need only the sources
bench-%:
	$(SIGNOFF) run $(CONFIG_$*) --only lock,design,bench --out build/signoff/$*.bench

mutants-%:
	$(SIGNOFF) run $(CONFIG_$*) --only mutants --out build/signoff/$*.mutants

# Every level to GDS, then the full sign-off and our own checks. This takes
# hours and runs outside CI. Every check runs even when an earlier one
# misses, and the target fails at the end if any did or if a level's verdict
# (build/signoff/<level>/report.json) is neither PASS nor OPEN.
OWN_CHECKS := check-final-bank_pair check-final-eu_regfile vt-final-bank_pair vt-final-eu_regfile \
  power-sources xcheck scan-sim flat-final handoff-arcs idle-power

# The top is placed and routed on the partition's early views while the
# partition routes (two jobs); the top's ECO rounds, which read the routed
# partition's views, then run beside the partition's sign-off. The top's
# sign-off runs beside our own checks, which read none of its outputs.
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-level-bank_pair pre-final-eu_regfile
	$(MAKE) --no-print-directory gds-eu_regfile views-eu_regfile handoff-eu_regfile
	{ $(SIGNOFF) run $(CONFIG_eu_regfile) --record --out build/signoff/eu_regfile || true; } & \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || failed=1; wait; [ -z "$$failed" ]
	@for level in $(LEVELS); do \
	  verdict=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/$$level/report.json); \
	  echo "$$level: SIGNOFF $$verdict"; [ "$$verdict" = PASS ] || [ "$$verdict" = OPEN ] || failed=1; \
	done; [ -z "$$failed" ]

# one make process builds both branches, so no stage is built twice
signoff-level-bank_pair: gds-bank_pair views-bank_pair handoff-bank_pair
	-$(SIGNOFF) run $(CONFIG_bank_pair) --record --out build/signoff/bank_pair

vt-final-%:
	$(MAKE) --no-print-directory vt-report-$* VT_INPUT=build/$*/8_final.odb

clean:
	rm -rf build/*
