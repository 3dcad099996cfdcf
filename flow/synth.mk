# Cell list, synthesis of both levels and the Vt report
#
# A step reruns when the content of its inputs changes. Its stamp holds their
# checksums and is rewritten only when they differ, so dates alone never
# trigger a run.

SYNTH_BUILD ?= build
SYNTH_THREADS := 4
SYNTH_PACKAGE ?= rtl/eu_regfile_pkg.sv
PYTHON ?= python3
STA ?= sta
OPENROAD ?= openroad

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LIBS := $(sort $(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib*)))
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram7_256x34.lib
CELL_LIST := build/celllist

.PHONY: FORCE cell-list synth synth-bank_pair synth-eu_regfile selftest-cells
FORCE:

# $(1) stamp, $(2) files, $(3) settings
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# cell list
$(eval $(call content_stamp,$(CELL_LIST)/inputs.sha,scripts/cell_list.py $(CELL_LIBS) $(CELL_LEFS)))

$(CELL_LIST)/dont_use.txt: $(CELL_LIST)/inputs.sha
	$(PYTHON) scripts/cell_list.py --liberty $(CELL_LIBS) --lef $(CELL_LEFS) --out $(CELL_LIST) \
	  | tee $(CELL_LIST)/cell_list.log

# the cell-list script writes these beside dont_use.txt
$(CELL_LIST)/cts_buffers.txt $(CELL_LIST)/approved.txt: $(CELL_LIST)/dont_use.txt ;

cell-list: $(CELL_LIST)/dont_use.txt

# synthesis in ORFS; the netlist and the SDC it was built with go beside the level
SYNTH_RTL_bank_pair := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/bank_pair.json'))['files']))")
SYNTH_RTL_eu_regfile := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The top needs no database from ORFS, which could not link the black box
# without the partition's abstract, so its run stops at the Yosys netlist.
SYNTH_GOAL_bank_pair := synth
SYNTH_GOAL_eu_regfile := $(SYNTH_BUILD)/eu_regfile/synth/results/asap7/eu_regfile/base/1_2_yosys.v

# The black box keeps the parameters that the SystemVerilog reader put on each
# instance (package sizes and loop variables). Netlist readers refuse
# parameters on a cell without a definition, so the top's copy drops them.
SYNTH_NETLIST_FIX_bank_pair = cat
SYNTH_NETLIST_FIX_eu_regfile = perl -0pe 's/\bbank_pair \#\((?:[^()]|\([^()]*\))*\)\s*(\S+) \(/bank_pair $$1 (/g'

define synth_level
$(eval $(call content_stamp,$(SYNTH_BUILD)/$(1)/stamps/synth.sha,\
  flow/synth.mk flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) constraints/$(1)_func.sdc $(CELL_LIST)/dont_use.txt \
  $(patsubst rtl/eu_regfile_pkg.sv,$(SYNTH_PACKAGE),$(SYNTH_RTL_$(1))),$(SYNTH_PACKAGE)))

$(SYNTH_BUILD)/$(1)/1_synth.v: $(SYNTH_BUILD)/$(1)/stamps/synth.sha
	rm -rf $(SYNTH_BUILD)/$(1)/synth
	mkdir -p $(SYNTH_BUILD)/$(1)/synth
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(SYNTH_BUILD)/$(1)/synth NUM_CORES=$(SYNTH_THREADS) SYNTH_PACKAGE=$(SYNTH_PACKAGE) \
	  DONT_USE_CELLS="$$$$(tr '\n' ' ' < $(CELL_LIST)/dont_use.txt)" \
	  $(SYNTH_GOAL_$(1)) > $(SYNTH_BUILD)/$(1)/synth/make.log 2>&1 \
	  || { tail -n 40 $(SYNTH_BUILD)/$(1)/synth/make.log; exit 1; }
	cp constraints/$(1)_func.sdc $(SYNTH_BUILD)/$(1)/1_synth.sdc
	cp $(SYNTH_BUILD)/$(1)/synth/reports/asap7/$(1)/base/synth_stat.txt $(SYNTH_BUILD)/$(1)/synth_stat.txt
	$$(SYNTH_NETLIST_FIX_$(1)) $(SYNTH_BUILD)/$(1)/synth/results/asap7/$(1)/base/1_2_yosys.v > $$@.tmp
	mv $$@.tmp $$@

$(SYNTH_BUILD)/$(1)/1_synth.sdc: $(SYNTH_BUILD)/$(1)/1_synth.v ;

synth-$(1): $(SYNTH_BUILD)/$(1)/1_synth.v
endef

$(foreach level,bank_pair eu_regfile,$(eval $(call synth_level,$(level))))

synth: synth-bank_pair synth-eu_regfile

# Vt mix and banned instances of a level, from its netlist or from a
# database given as VT_INPUT
vt-report-%: $(CELL_LIST)/dont_use.txt
	@mkdir -p $(SYNTH_BUILD)/$*/reports
	@input=$${VT_INPUT:-$(SYNTH_BUILD)/$*/1_synth.v}; \
	  tool=$(STA); case $$input in *.odb) tool="$(OPENROAD) -threads $(SYNTH_THREADS)";; esac; \
	  env VT_DESIGN=$$input VT_TOP=$* VT_SDC=constraints/$*_func.sdc \
	    VT_LIBERTY="$(CELL_LIBS) $(SRAM_LIB)" VT_BANNED=$(CELL_LIST)/banned.txt \
	    VT_APPROVED=$(CELL_LIST)/approved.txt \
	    $$tool -no_init -exit scripts/vt_report.tcl 2>&1 \
	  | grep -v '^Warning' | tee $(SYNTH_BUILD)/$*/reports/vt_report.txt; \
	  grep -q '^VT REPORT PASS' $(SYNTH_BUILD)/$*/reports/vt_report.txt

# Each check must fail on its bad input: a banned cell, an SLVT share over
# the cap and an SLVT clock buffer in the report, and a Liberty cell whose
# function contradicts its name in the cell list.
SELFTEST_DIR := $(SYNTH_BUILD)/selftest/cells
VT_CASE_ENV = VT_TOP=vt_case VT_SDC=tests/cases/vt_cases.sdc VT_LIBERTY="$(CELL_LIBS)" \
  VT_BANNED=$(CELL_LIST)/banned.txt VT_APPROVED=$(CELL_LIST)/approved.txt

selftest-cells: $(CELL_LIST)/dont_use.txt
	@mkdir -p $(SELFTEST_DIR)
	@env $(VT_CASE_ENV) VT_DESIGN=tests/cases/vt_clean.v $(STA) -no_init -exit scripts/vt_report.tcl \
	  > $(SELFTEST_DIR)/vt_clean.log 2>&1 \
	  || { echo "FAIL vt_report rejects a clean netlist"; exit 1; }
	@echo "PASS vt_report passes vt_clean.v"
	@for case in 'banned:three_input_group +1$$' 'slvt:over the cap' 'clock_slvt:slvt_clock_tree +1$$'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if env $(VT_CASE_ENV) VT_DESIGN=tests/cases/vt_$$name.v $(STA) -no_init -exit scripts/vt_report.tcl \
	    > $(SELFTEST_DIR)/vt_$$name.log 2>&1; then \
	    echo "FAIL vt_report passes vt_$$name.v"; exit 1; fi; \
	  grep -Eq "$$reason" $(SELFTEST_DIR)/vt_$$name.log && grep -q '^VT REPORT FAIL' $(SELFTEST_DIR)/vt_$$name.log \
	    || { echo "FAIL vt_report stopped on vt_$$name.v for another reason"; exit 1; }; \
	  echo "PASS vt_report fails vt_$$name.v"; \
	done
	@$(PYTHON) scripts/cell_list.py --liberty tests/cases/cells_disguised.lib --out $(SELFTEST_DIR)/disguised \
	  > $(SELFTEST_DIR)/disguised.log 2>&1
	@grep -qx 'CPLXx2_ASAP7_75t_R three_input_group' $(SELFTEST_DIR)/disguised/banned.txt \
	  && grep -qx 'CPLXIx1_ASAP7_75t_SL three_input_group' $(SELFTEST_DIR)/disguised/banned.txt \
	  && grep -qx 'PAIRx2_ASAP7_75t_R' $(SELFTEST_DIR)/disguised/approved.txt \
	  || { echo "FAIL cell_list misses a group by function"; exit 1; }
	@echo "PASS cell_list bans cells_disguised.lib by function"
	@if $(PYTHON) scripts/cell_list.py --liberty tests/cases/cells_misread.lib --out $(SELFTEST_DIR)/misread \
	  > $(SELFTEST_DIR)/misread.log 2>&1; then echo "FAIL cell_list accepts cells_misread.lib"; exit 1; fi
	@grep -q 'contradicts' $(SELFTEST_DIR)/misread.log || { echo "FAIL cell_list stopped for another reason"; exit 1; }
	@echo "PASS cell_list rejects cells_misread.lib"
