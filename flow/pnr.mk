# Physical stages after synthesis, for each level
#
# Every stage reads the previous stage's database and writes its own. A stage
# reruns when the content of one of its inputs or settings changes: its stamp
# holds their checksums and is rewritten only when they differ.

PNR_BUILD ?= build
PNR_THREADS := 4
OPENROAD ?= openroad
PNR_SCRIPTS := flow/scripts
PNR_DONT_USE ?= build/celllist/dont_use.txt
PNR_CTS_CELLS ?= build/celllist/cts_buffers.txt

# bank_pair: on 0.432 um columns and 0.27 um rows. The density trial's
# 51.84 x 127.17 um outline placed, but after the tree and repair its core was
# 77.4% full and detailed route stopped near 7,000 markers, most of them in
# the channel between the SRAM stacks (runs/second_pass.rst). At 54.00 x
# 132.57 um global route still filled M3 to 74.6% (the vertical layers carry
# the SRAM data up the tall outline, and M6 stood at 9.5%), and detailed
# route took 3 h 40 min for seven rounds and stalled at 12 markers
# (runs/third_pass.rst); the second pass's routed flat utilization was 55.4%, over
# the plan's 49 to 55%. 56.16 x 137.70 um gave the partition 8% more area
# for the same wires; it routed clean in eight rounds, and the routed flat
# utilization came out at 48.9% (runs/fourth_pass.rst), but the top's die of
# 89,402 um2 missed the outline goal of 84,000 um2. 54.00 x 132.84 um (125
# columns, 246 rows) is the partition that the goal allows with the strip,
# channels and margins unchanged: a die of 476.9 x 176.0 um, 83,958 um2. At
# placement density 0.80 (the cells fill 74.4% of its rows) and with the
# flow of release 1.2 it routed to 0 markers in nine rounds and met setup
# (+9.1 ps) and hold (+4.2 ps) in a trial (runs/outline_trial.rst).
bank_pair_SETTINGS := PNR_DIE_WIDTH=54.00 PNR_DIE_HEIGHT=132.84 PNR_SRAM_END=south PNR_TOP_LAYER=M6 \
  PNR_DENSITY=0.80 PNR_REPAIR_VT=SL
bank_pair_CHECK := PNR_MAX_UTILIZATION=0.85

# eu_regfile: eight partitions in a row with 5.184 um channels, a 38.88 um
# strip for the per-cut wire count and a south margin for the port buffers.
# The pickers' lane words stand in a column at x = 30 um
# (floorplan_eu_regfile.tcl): at 30 um global route left 19 overflowing
# cells, at 60 um 38, and placed by the placer alone 566 (runs/gather_rate.rst).
# Each pair's request registers stand over its request pins in strip rows
# 10 to 16, each partition's return-bus outputs drive a BUFx8 of their own
# held in strip rows 1 to 8 above the pins, the parity log's registers stand
# over the middle of the row in strip rows 70 and 71, and the clock trunk
# runs at y = 174 um near the strip's north edge (floorplan_eu_regfile.tcl
# and cts_trunk.tcl say why; runs/closure_trial.rst, runs/setup_recovery.rst).
eu_regfile_SETTINGS := PNR_TOP_LAYER=M7 PNR_CHANNEL=5.184 PNR_STRIP=38.88 PNR_SOUTH_MARGIN=4.32 PNR_REPAIR_VT=SL \
  PNR_GPL_ROUTABILITY=0 PNR_LANE_WORD_X=30 PNR_REQUEST_ROWS="10 12 14 16" \
  PNR_SIDE_MARGIN=4.32 PNR_DENSITY=0.70 PNR_CTS_CLUSTER_DIAMETER=20 PNR_CTS_CLUSTER_SIZE=10 PNR_CTS_MAX_WIRE=35 \
  PNR_CTS_TAPS=1 PNR_CTS_TRUNK_Y=174.0 PNR_PARITY_ROW=70 PNR_RETURN_ROWS="1 2 3 4 5 6 7 8" \
  PNR_BLOCK_LEF=$(PNR_BUILD)/bank_pair/views/bank_pair.lef \
  PNR_BLOCK_LIBS=$(PNR_BUILD)/bank_pair/views/bank_pair_CORNER.lib
PNR_GRT_REPAIR_eu_regfile := $(PNR_SCRIPTS)/global_route_repair.tcl
PNR_GRT_REPAIR_bank_pair := $(PNR_SCRIPTS)/global_route_repair.tcl
# bank_pair repairs slew on global-route wires to 70% of the limit, and setup
# to 25 ps (see global_route_repair.tcl)
PNR_GRT_ENV_bank_pair := PNR_GRT_SLEW_MARGIN=30 PNR_GRT_SETUP_MARGIN=25
# The top's global route assigns layers by resistance (see global_route.tcl).
# Its repair holds slew to 70% of the limit too: with 80% the run at 75b33bd
# read 307 slew violations on extracted wires, and the first ECO round's 215
# slew buffers, a third of them in the strip's fullest window, left a route
# that did not converge (runs/release_1.3.rst).
# It repairs setup to 60 ps. Its global-route estimate reads the long strip
# paths far better than their extracted route: in make signoff at ba5d8ff the
# stage ended at -31.1 ps and the routed top read -93.6 ps before the ECO, on
# the return bus between the row's ends. On the same tree stage, a repair to
# 10 ps ended the stage at -47.3 ps and routed to -61.7 ps on the flow's
# extraction, and a repair to 60 ps ended it at -3.3 ps and routed to -3.1 ps
# (runs/setup_recovery.rst).
PNR_GRT_ENV_eu_regfile := PNR_GRT_RESISTANCE_AWARE=1 PNR_GRT_SLEW_MARGIN=30 PNR_GRT_SETUP_MARGIN=60
PNR_CTS_TRUNK_eu_regfile := $(PNR_SCRIPTS)/cts_taps.tcl $(PNR_SCRIPTS)/cts_trunk.tcl $(PNR_SCRIPTS)/cts_balance.tcl $(PNR_SCRIPTS)/clock_taps.tcl
# The top is placed, given its tree and routed on the partition's early views
# (from its tree stage, views_early/), so that it can start while the
# partition routes; its ECO, final stage, GDS and sign-off read the routed
# partition's views (views/).
PNR_VIEWS_eu_regfile := $(addprefix $(PNR_BUILD)/bank_pair/views/bank_pair,.lef _slow.lib _fast.lib)
# A top model written over the partition's models also reads their
# early-path companions (write_views.tcl); the routed views take the top's
# model from the flat netlist instead (PNR_VIEWS_FLAT_eu_regfile_views).
PNR_VIEWS_MIN_eu_regfile := $(addprefix $(PNR_BUILD)/bank_pair/views/bank_pair,_slow_min.lib _fast_min.lib _typical_min.lib)
PNR_PLACE_VIEWS_eu_regfile := $(addprefix $(PNR_BUILD)/bank_pair/views_early/bank_pair,.lef _slow.lib _fast.lib)
PNR_PLACE_ENV_eu_regfile := PNR_BLOCK_LEF=$(PNR_BUILD)/bank_pair/views_early/bank_pair.lef \
  PNR_BLOCK_LIBS=$(PNR_BUILD)/bank_pair/views_early/bank_pair_CORNER.lib
eu_regfile_CHECK := PNR_PARTITION_DB=$(PNR_BUILD)/bank_pair/5_dpl.odb

# The layout picture is of the routed level; PNR_PNG_FROM=5_dpl draws the
# placement with its congestion.
PNR_PNG_FROM ?= 8_final

# Views come from the routed database (views/), early views from the tree
# stage with placement wire estimates (views_early/).
PNR_VIEWS_FROM := 8_final.odb
PNR_EARLY_VIEWS_FROM := 6_cts.odb
PNR_VIEWS_SETTINGS_8_final.odb := PNR_VIEWS_TREE=1 PNR_VIEWS_WIRES=extract
PNR_VIEWS_SETTINGS_6_cts.odb := PNR_VIEWS_TREE=1 PNR_VIEWS_WIRES=placement
PNR_VIEWS_SETTINGS_5_dpl.odb := PNR_VIEWS_TREE=0 PNR_VIEWS_WIRES=placement

.PHONY: FORCE
FORCE:

# $(1) level, $(2) stage, $(3) inputs, $(4) the stage's own settings (its
# environment and thread count), which join the stamp where a stage has them
define pnr_stamp
$(PNR_BUILD)/$(1)/stamps/$(2).md5: $(3) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(3); echo '$$($(1)_SETTINGS)'; $(if $(strip $(4)),echo '$(strip $(4))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The flow's SDC is the functional one with scan_en and test_mode left free.
# Held at 0, the enable net is constant to repair, so it stays unbuffered,
# and the scan paths into SI go untimed, so shift gets no hold repair. The
# sign-off modes hold both by case analysis again.
$(PNR_BUILD)/%/flow.sdc: $(PNR_BUILD)/%/1_synth.sdc
	@sed -E '/^set_case_analysis 0 \[get_ports (scan_en|test_mode)\]$$/d' $< > $@.tmp
	@if [ $$(($$(wc -l < $<) - $$(wc -l < $@.tmp))) -ne 2 ] || grep -q 'set_case_analysis' $@.tmp; then \
	  echo "$<: expected one case analysis line each for scan_en and test_mode"; exit 1; fi
	@mv $@.tmp $@

# $(1) level, $(2) log name, $(3) script, extra environment in $(4)
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(1)/logs $(PNR_BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	@env $($(1)_SETTINGS) LEVEL=$(1) PNR_DIR=$(PNR_BUILD)/$(1) PNR_DONT_USE=$(PNR_DONT_USE) \
	  PNR_NETLIST=$(PNR_BUILD)/$(1)/1_synth.v PNR_SDC=$(PNR_BUILD)/$(1)/flow.sdc $(4) \
	  $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) $(3) \
	  > $(PNR_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# $(1) level, $(2) log name, $(3) script, extra environment in $(4), in sta
define pnr_sta_run
	@echo "$(1) $(2)"
	@env LEVEL=$(1) $(4) $(STA) -no_init -exit -threads $(PNR_THREADS) $(3) \
	  > $(PNR_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# The top's routed views take its timing model from the flat netlist, with
# each partition's routed netlist and parasitics (model_flat.tcl), one sta
# session a corner after the three write_views.tcl sessions.
PNR_VIEWS_FLAT_eu_regfile_views := bank_pair=$(PNR_BUILD)/bank_pair/views
PNR_VIEWS_FLAT_DEPS_eu_regfile_views := $(PNR_SCRIPTS)/model_flat.tcl scripts/sta_libs.tcl \
  $(addprefix $(PNR_BUILD)/bank_pair/views/bank_pair,.v _slow.spef _fast.spef _typical.spef)

# $(1) level, $(2) views folder, $(3) database they are written from. Each
# corner is written in a session of its own.
define pnr_views
$(call pnr_stamp,$(1),$(2),$(PNR_BUILD)/$(1)/$(3) $(PNR_BUILD)/$(1)/flow.sdc \
  $(PNR_SCRIPTS)/write_views.tcl $(PNR_SCRIPTS)/model_tails.tcl $(PNR_SCRIPTS)/kit_cuts.tcl $(PNR_SCRIPTS)/model_checks.py $(PNR_SCRIPTS)/model_min.py $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl $(PNR_VIEWS_$(1)) $(PNR_VIEWS_MIN_$(1)) $(PNR_VIEWS_FLAT_DEPS_$(1)_$(2)))
$(PNR_BUILD)/$(1)/$(2)/$(1).lef: $(PNR_BUILD)/$(1)/stamps/$(2).md5
	$$(call pnr_run,$(1),$(2)_slow,$(PNR_SCRIPTS)/write_views.tcl,PNR_INPUT=$(PNR_BUILD)/$(1)/$(3) \
	  PNR_VIEWS_DIR=$(PNR_BUILD)/$(1)/$(2) PNR_CORNER=slow $(PNR_VIEWS_SETTINGS_$(3)) $(if $(PNR_VIEWS_FLAT_$(1)_$(2)),PNR_VIEWS_FLAT=1))
	$$(call pnr_run,$(1),$(2)_fast,$(PNR_SCRIPTS)/write_views.tcl,PNR_INPUT=$(PNR_BUILD)/$(1)/$(3) \
	  PNR_VIEWS_DIR=$(PNR_BUILD)/$(1)/$(2) PNR_CORNER=fast $(PNR_VIEWS_SETTINGS_$(3)) $(if $(PNR_VIEWS_FLAT_$(1)_$(2)),PNR_VIEWS_FLAT=1))
	$$(call pnr_run,$(1),$(2)_typical,$(PNR_SCRIPTS)/write_views.tcl,PNR_INPUT=$(PNR_BUILD)/$(1)/$(3) \
	  PNR_VIEWS_DIR=$(PNR_BUILD)/$(1)/$(2) PNR_CORNER=typical $(PNR_VIEWS_SETTINGS_$(3)) $(if $(PNR_VIEWS_FLAT_$(1)_$(2)),PNR_VIEWS_FLAT=1))
$(if $(PNR_VIEWS_FLAT_$(1)_$(2)),$(foreach corner,slow fast typical,
	$$(call pnr_sta_run,$(1),$(2)_model_$(corner),$(PNR_SCRIPTS)/model_flat.tcl,PNR_CORNER=$(corner) \
	  PNR_VIEWS_DIR=$(PNR_BUILD)/$(1)/$(2) PNR_BLOCK_VIEWS="$(PNR_VIEWS_FLAT_$(1)_$(2))")))
$(addprefix $(PNR_BUILD)/$(1)/$(2)/$(1)_,slow.lib fast.lib typical.lib slow_min.lib fast_min.lib typical_min.lib): \
  $(PNR_BUILD)/$(1)/$(2)/$(1).lef ;
endef

define pnr_level
$(call pnr_stamp,$(1),2_floorplan,$(PNR_BUILD)/$(1)/1_synth.v $(PNR_BUILD)/$(1)/flow.sdc \
  $(PNR_SCRIPTS)/floorplan_$(1).tcl $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/pin_rows.tcl \
  $(PNR_SCRIPTS)/scan_swap.tcl $(PNR_SCRIPTS)/port_registers.tcl $(PNR_SCRIPTS)/dont_use.tcl $(PNR_DONT_USE) $(PNR_PLACE_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/2_floorplan.odb: $(PNR_BUILD)/$(1)/stamps/2_floorplan.md5
	$$(call pnr_run,$(1),2_floorplan,$(PNR_SCRIPTS)/floorplan_$(1).tcl,$(PNR_PLACE_ENV_$(1)) PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),3_pdn,$(PNR_BUILD)/$(1)/2_floorplan.odb $(PNR_SCRIPTS)/pdn_$(1).tcl)
$(PNR_BUILD)/$(1)/3_pdn.odb: $(PNR_BUILD)/$(1)/stamps/3_pdn.md5
	$$(call pnr_run,$(1),3_pdn,$(PNR_SCRIPTS)/pdn_$(1).tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/2_floorplan.odb PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),4_gpl,$(PNR_BUILD)/$(1)/3_pdn.odb $(PNR_BUILD)/$(1)/flow.sdc \
  $(PNR_SCRIPTS)/global_place.tcl $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_SCRIPTS)/scan_common.tcl $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl \
  $(PNR_SCRIPTS)/dont_use.tcl $(PNR_DONT_USE) $(PNR_SCRIPTS)/routing.tcl $(PNR_PLACE_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/4_gpl.odb: $(PNR_BUILD)/$(1)/stamps/4_gpl.md5
	$$(call pnr_run,$(1),4_gpl,$(PNR_SCRIPTS)/global_place.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/3_pdn.odb PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),5_dpl,$(PNR_BUILD)/$(1)/4_gpl.odb $(PNR_SCRIPTS)/detail_place.tcl $(PNR_SCRIPTS)/port_buffers.tcl $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl \
  $(PNR_SCRIPTS)/dont_use.tcl $(PNR_DONT_USE) $(PNR_PLACE_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/5_dpl.odb: $(PNR_BUILD)/$(1)/stamps/5_dpl.md5
	$$(call pnr_run,$(1),5_dpl,$(PNR_SCRIPTS)/detail_place.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/4_gpl.odb PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),report,$(PNR_BUILD)/$(1)/5_dpl.odb $(PNR_SCRIPTS)/report.tcl $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl \
  $(PNR_PLACE_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/reports/5_dpl.rpt: $(PNR_BUILD)/$(1)/stamps/report.md5
	$$(call pnr_run,$(1),report,$(PNR_SCRIPTS)/report.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/5_dpl.odb PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),groute,$(PNR_BUILD)/$(1)/5_dpl.odb $(PNR_SCRIPTS)/global_route_check.tcl $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl \
  $(PNR_SCRIPTS)/routing.tcl $(PNR_PLACE_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/reports/groute.rpt: $(PNR_BUILD)/$(1)/stamps/groute.md5
	$$(call pnr_run,$(1),groute,$(PNR_SCRIPTS)/global_route_check.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/5_dpl.odb PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

# Clock tree with setup and hold repair at the slow and fast corners, both
# loaded under their own names. The report reads
# each corner in a session of its own and ends with the Vt report.
$(call pnr_stamp,$(1),6_cts,$(PNR_BUILD)/$(1)/5_dpl.odb $(PNR_BUILD)/$(1)/flow.sdc $(PNR_SCRIPTS)/cts.tcl $(PNR_CTS_TRUNK_$(1)) \
  $(PNR_SCRIPTS)/scan_reorder.tcl $(PNR_SCRIPTS)/scan_common.tcl \
  $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl $(PNR_SCRIPTS)/dont_use.tcl $(PNR_DONT_USE) $(PNR_CTS_CELLS) \
  $(PNR_SCRIPTS)/routing.tcl $(PNR_PLACE_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/6_cts.odb: $(PNR_BUILD)/$(1)/stamps/6_cts.md5
	$$(call pnr_run,$(1),6_cts,$(PNR_SCRIPTS)/cts.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/5_dpl.odb PNR_OUTPUT=$$@.tmp \
	  PNR_CTS_CELLS=$(PNR_CTS_CELLS) PNR_CORNERS="slow fast")
	$(if $(PNR_CTS_TRUNK_$(1)),$$(call pnr_run,$(1),6_cts_balance,$(PNR_SCRIPTS)/cts_balance.tcl,$(PNR_PLACE_ENV_$(1)) \
	  PNR_INPUT=$$@.tmp PNR_OUTPUT=$$@.tmp PNR_CORNERS="slow fast"))
	@mv $$@.tmp $$@

$(PNR_BUILD)/$(1)/reports/6_cts.rpt: $(PNR_BUILD)/$(1)/6_cts.odb $(PNR_SCRIPTS)/cts_report.tcl $(PNR_SCRIPTS)/rc.tcl
	$$(call pnr_run,$(1),6_cts_slow,$(PNR_SCRIPTS)/cts_report.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$$< PNR_CORNER=slow \
	  PNR_REPORT=$(PNR_BUILD)/$(1)/reports/6_cts_slow.rpt)
	$$(call pnr_run,$(1),6_cts_fast,$(PNR_SCRIPTS)/cts_report.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$$< PNR_CORNER=fast \
	  PNR_REPORT=$(PNR_BUILD)/$(1)/reports/6_cts_fast.rpt)
	@$(MAKE) --no-print-directory vt-report-$(1) VT_INPUT=$$< > /dev/null
	@cat $(PNR_BUILD)/$(1)/reports/6_cts_slow.rpt $(PNR_BUILD)/$(1)/reports/6_cts_fast.rpt \
	  $(PNR_BUILD)/$(1)/reports/vt_report.txt > $$@.tmp
	@mv $$@.tmp $$@

$(PNR_BUILD)/$(1)/$(1).png: $(PNR_BUILD)/$(1)/$(PNR_PNG_FROM).odb scripts/layout_png.py
	@mkdir -p $(PNR_BUILD)/$(1)/logs
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_png.py -rd def=$(PNR_BUILD)/$(1)/$(PNR_PNG_FROM).def \
	  -rd blocks="$(filter %.lef,$(PNR_VIEWS_$(1)))" -rd png=$$@ \
	  -rd congestion=$(PNR_BUILD)/$(1)/reports/congestion.rpt \
	  > $(PNR_BUILD)/$(1)/logs/png.log 2>&1 || { tail $(PNR_BUILD)/$(1)/logs/png.log; exit 1; }

# The views read the flow's SDC, with scan_en and test_mode free: held at 0,
# the scan_en gate ahead of scan_out is constant and the model loses the
# arc from clk to scan_out, which left the top's 16 partition scan_out
# ports unconstrained in both modes.
$(call pnr_views,$(1),views,$(PNR_VIEWS_FROM))
$(call pnr_views,$(1),views_early,$(PNR_EARLY_VIEWS_FROM))

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) detail-place-$(1) report-$(1) groute-$(1) png-$(1) \
  views-$(1) cts-$(1) check-floorplan-$(1) check-final-$(1) check-floorplan-fails-$(1) pnr-$(1)
floorplan-$(1): $(PNR_BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(PNR_BUILD)/$(1)/3_pdn.odb
place-$(1): $(PNR_BUILD)/$(1)/4_gpl.odb
detail-place-$(1): $(PNR_BUILD)/$(1)/5_dpl.odb
report-$(1): $(PNR_BUILD)/$(1)/reports/5_dpl.rpt
	@grep -E '^(utilization|wns|tns)' $$<
groute-$(1): $(PNR_BUILD)/$(1)/reports/groute.rpt
	@cat $$<
png-$(1): $(PNR_BUILD)/$(1)/$(1).png
cts-$(1): $(PNR_BUILD)/$(1)/reports/6_cts.rpt
	@grep -E '^(corner|tree_buffers|clock |  (insertion|skew)_ps|setup_wns|hold_wns|  SLVT share|VT REPORT)' $$<
views-$(1): $(PNR_BUILD)/$(1)/views/$(1).lef
views-early-$(1): $(PNR_BUILD)/$(1)/views_early/$(1).lef
check-floorplan-$(1): $(PNR_BUILD)/$(1)/5_dpl.odb
	$$(call pnr_run,$(1),check_floorplan,scripts/check_floorplan.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$$< $$($(1)_CHECK))
	@tail -n 3 $(PNR_BUILD)/$(1)/logs/check_floorplan.log
check-final-$(1): $(PNR_BUILD)/$(1)/8_final.odb
	$$(call pnr_run,$(1),check_final,scripts/check_floorplan.tcl,PNR_INPUT=$$< $$(subst 5_dpl,8_final,$$($(1)_CHECK)))
	@tail -n 3 $(PNR_BUILD)/$(1)/logs/check_final.log
check-floorplan-fails-$(1): $(PNR_BUILD)/$(1)/5_dpl.odb
	$$(call pnr_run,$(1),damage,tests/cases/floorplan_damage.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$$< PNR_OUTPUT=$(PNR_BUILD)/$(1)/damaged.odb)
	@if env $($(1)_SETTINGS) $($(1)_CHECK) $(PNR_PLACE_ENV_$(1)) LEVEL=$(1) PNR_DIR=$(PNR_BUILD)/$(1) PNR_NETLIST=$(PNR_BUILD)/$(1)/1_synth.v \
	  PNR_INPUT=$(PNR_BUILD)/$(1)/damaged.odb $(OPENROAD) -exit -no_init -threads $(PNR_THREADS) \
	  scripts/check_floorplan.tcl > $(PNR_BUILD)/$(1)/logs/check_damaged.log 2>&1; then \
	  echo "check_floorplan passed a damaged $(1)"; exit 1; fi
	@grep -q '^FAIL every port on its side .*opnd_data0.0. on north' $(PNR_BUILD)/$(1)/logs/check_damaged.log \
	  && grep -Eq '^FAIL .* (pins face the inside|stands in R0)' $(PNR_BUILD)/$(1)/logs/check_damaged.log \
	  && grep -q '^FAIL every scan flop on a chain' $(PNR_BUILD)/$(1)/logs/check_damaged.log \
	  && grep -q '^FAIL scan chain .*not driven through the scan_en gate' $(PNR_BUILD)/$(1)/logs/check_damaged.log \
	  || { echo "check_floorplan failed the damaged $(1) for another reason"; exit 1; }
	@grep '^FAIL' $(PNR_BUILD)/$(1)/logs/check_damaged.log
pnr-$(1): report-$(1) groute-$(1) check-floorplan-$(1)
endef

$(foreach level,bank_pair eu_regfile,$(eval $(call pnr_level,$(level))))

# Routing, final views and GDS
#
# The GDS is streamed as the flow scripts do it. The .lyt finds its LEFs
# relative to the DEF's folder, so it is written there with paths counted
# from that folder. With wrong paths KLayout still writes a GDS and only
# warns, so any warning but the DEF's units stops the stage. The platform
# ships no layout for the SRAM, which stays an empty cell.
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
# Detailed route threads by level: the top's route runs beside the
# partition's in make signoff. The partition's route is the longest stage of
# the run (2 h 55 min on 12 threads in the run at f83f1c9), so it keeps its
# 12 threads. The top's route, with its request registers over their
# partitions, took 57 minutes on 8 threads in trial D of
# runs/closure_trial.rst; on 3 it would end after the partition's and make
# the top the longest branch, so it runs on 8 beside the partition's 12 for
# that hour (20 threads on 15 cores), and repeats trial D's route. The router stops after ten rounds: the third
# pass's top was clean after seven, and bank_pair's rounds five to seven
# (12 to 96 markers) took 15 to 27 minutes each without a gain. Markers left
# after the last round are reported and judged by sign-off's routing and drc
# checks; the stage does not stop on them.
PNR_ROUTE_THREADS_bank_pair := 12
PNR_ROUTE_THREADS_eu_regfile := 8
# The ECO stages run one at a time (the top's reads the partition's routed
# views), beside the partition's sign-off only.
PNR_ECO_THREADS_bank_pair := 12
PNR_ECO_THREADS_eu_regfile := 8
PNR_DROUTE_END_ITER := 10
PNR_APPROVED ?= build/celllist/approved.txt
PNR_LEFS := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PNR_PLATFORM)/lef/fakeram7_256x34.lef
PNR_GDS := $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_GDS_eu_regfile := $(PNR_BUILD)/bank_pair/8_final.gds

# The ECO stage repairs slew, setup and hold on extracted wires (and at the
# top balances its registers against the routed partition's views first),
# then routes only the nets that it touched (eco.tcl). It runs on the top by
# default. On bank_pair it is off: its route of 241 touched nets on release
# 1.0's routed partition took 13 minutes for its first round (1,223 markers)
# and about as long for the second, since the router passes over the whole
# partition in every round however few markers are left, so it would add
# about an hour to the partition, which is already the longest branch of
# make signoff. bank_pair repairs on global-route wires with more margin
# instead (global_route_repair.tcl). PNR_ECO_bank_pair=1 turns it on.
PNR_ECO_bank_pair ?= 0
PNR_ECO_eu_regfile ?= 1
PNR_ECO_ROUNDS_bank_pair ?= 1
# The top runs two rounds. The first times the nets that it adds or changes
# on placement estimates: in make signoff at bcfbd36 (runs/clean_signoff.rst)
# it added a BUFx16f (load_slew18692) whose 110 um net it read under its
# 256 ps target, and sign-off read 321.9 ps at SS on that net's far load
# (wire7440/A), the one pin over the 320 ps limit; the routed top had 9 pins
# over 256 ps, setup +13.0 ps and hold +8.5 ps at FF. The second round
# repairs on the extracted wires of the first round's route, and puts a
# repeater on each load pin that its repair_design leaves over the limit
# (eco.tcl: repair_design left that pin so). On trial D's
# routed top (runs/closure_trial.rst, trial E), which missed setup by
# 64.6 ps after its first round, a second round's setup repair read
# -99.6 ps once routed; here setup is above the round's 5 ps margin, so the
# second round repairs slew and hold only.
PNR_ECO_ROUNDS_eu_regfile ?= 2
# At 923da6f the top's first round repaired 155 setup endpoints on extracted
# wires and touched 1,087 nets, whose route did not converge in the strip
# (53,129, 24,342 and 20,466 markers in its first three rounds), as in the
# run at 75b33bd (runs/gather_rate.rst), and the top ran its round without
# repair at 1ceb0fb. With the request registers over their partitions and
# resistance-aware layer assignment in the incremental routes, the round
# repairs again: in the trial of runs/closure_trial.rst it touched 806 nets
# and their route converged (20,412, 2,552, 1,462, 269, 38, 21, 21, 0
# markers). The top's incremental routes here assign layers by resistance,
# as its global route does (global_route_repair.tcl says why).
PNR_ECO_ENV_eu_regfile := PNR_GRT_RESISTANCE_AWARE=1
# the database the final stage reads: the routed one, or the last ECO round's
pnr_final_input = $(if $(filter 1,$(PNR_ECO_$(1))),$(if $(filter 2,$(PNR_ECO_ROUNDS_$(1))),7_4_eco,7_3_eco),7_2_route)

# ECO on the routed database: the wires extracted in a session of their own
# (extract.tcl says why), slew, hold and setup repaired on them, and the
# touched nets routed again beside the others. A second round
# (PNR_ECO_ROUNDS_<level> = 2) runs the same stage on the first round's
# routed database, extracted again: the first round times the nets it
# changes on estimates, and the second repairs what they missed
# (runs/eco_estimates.rst). $(1) level, $(2) round's stage, $(3) the
# database it starts from.
define pnr_eco_round
$(call pnr_stamp,$(1),$(2),$(PNR_BUILD)/$(1)/$(3).odb $(PNR_BUILD)/$(1)/flow.sdc $(PNR_SCRIPTS)/eco.tcl \
  $(PNR_SCRIPTS)/extract.tcl $(PNR_SCRIPTS)/kit_cuts.tcl $(PNR_SCRIPTS)/route_common.tcl \
  $(if $(PNR_CTS_TRUNK_$(1)),$(PNR_SCRIPTS)/eco_balance.tcl $(PNR_SCRIPTS)/clock_taps.tcl) \
  $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl $(PNR_SCRIPTS)/dont_use.tcl $(PNR_DONT_USE) $(PNR_SCRIPTS)/routing.tcl $(PNR_APPROVED) \
  $(PNR_VIEWS_$(1)),$(PNR_ECO_ENV_$(1)) PNR_ROUTE_THREADS=$(PNR_ECO_THREADS_$(1)) PNR_DROUTE_END_ITER=$(PNR_DROUTE_END_ITER))
$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/stamps/$(2).md5
	$$(call pnr_run,$(1),$(subst _eco,_extract,$(2)),$(PNR_SCRIPTS)/extract.tcl,PNR_INPUT=$(PNR_BUILD)/$(1)/$(3).odb \
	  PNR_SPEF=$(PNR_BUILD)/$(1)/$(2)_in.spef)
	$$(call pnr_run,$(1),$(2),$(PNR_SCRIPTS)/eco.tcl,PNR_INPUT=$(PNR_BUILD)/$(1)/$(3).odb PNR_OUTPUT=$$@.tmp \
	  PNR_SPEF=$(PNR_BUILD)/$(1)/$(2)_in.spef PNR_ECO_NAME=$(2) \
	  PNR_ECO_MARKERS=$(PNR_BUILD)/$(1)/reports/$(3)_drc.rpt $(PNR_ECO_ENV_$(1)) \
	  PNR_CORNERS="slow fast" PNR_APPROVED=$(PNR_APPROVED) PNR_ROUTE_THREADS=$(PNR_ECO_THREADS_$(1)) \
	  PNR_DROUTE_END_ITER=$(PNR_DROUTE_END_ITER))
	@mv $$@.tmp $$@
endef

define pnr_route_level
$(call pnr_stamp,$(1),7_1_grt,$(PNR_BUILD)/$(1)/6_cts.odb $(PNR_BUILD)/$(1)/flow.sdc $(PNR_SCRIPTS)/global_route.tcl \
  $(PNR_GRT_REPAIR_$(1)) $(if $(PNR_GRT_REPAIR_$(1)),$(PNR_SCRIPTS)/cts_trim.tcl $(PNR_SCRIPTS)/clock_taps.tcl) \
  $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl $(PNR_SCRIPTS)/routing.tcl $(PNR_PLACE_VIEWS_$(1)),$(PNR_GRT_ENV_$(1)))
$(PNR_BUILD)/$(1)/7_1_grt.odb: $(PNR_BUILD)/$(1)/stamps/7_1_grt.md5
	$$(call pnr_run,$(1),7_1_grt,$(PNR_SCRIPTS)/global_route.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/6_cts.odb PNR_OUTPUT=$$@.tmp \
	  $(if $(PNR_GRT_REPAIR_$(1)),PNR_GRT_REPAIR=1 PNR_CORNERS="slow fast") $(PNR_GRT_ENV_$(1)))
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),7_2_route,$(PNR_BUILD)/$(1)/7_1_grt.odb $(PNR_SCRIPTS)/route.tcl $(PNR_SCRIPTS)/route_common.tcl $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl \
  $(PNR_SCRIPTS)/routing.tcl $(PNR_APPROVED) $(PNR_PLACE_VIEWS_$(1)),PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS_$(1)) PNR_DROUTE_END_ITER=$(PNR_DROUTE_END_ITER))
$(PNR_BUILD)/$(1)/7_2_route.odb: $(PNR_BUILD)/$(1)/stamps/7_2_route.md5
	$$(call pnr_run,$(1),7_2_route,$(PNR_SCRIPTS)/route.tcl,$(PNR_PLACE_ENV_$(1)) PNR_INPUT=$(PNR_BUILD)/$(1)/7_1_grt.odb PNR_OUTPUT=$$@.tmp \
	  PNR_APPROVED=$(PNR_APPROVED) PNR_ROUTE_THREADS=$(PNR_ROUTE_THREADS_$(1)) PNR_DROUTE_END_ITER=$(PNR_DROUTE_END_ITER))
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),8_final,$(PNR_BUILD)/$(1)/$$(call pnr_final_input,$(1)).odb $(PNR_BUILD)/$(1)/flow.sdc $(PNR_SCRIPTS)/final.tcl $(PNR_SCRIPTS)/kit_cuts.tcl \
  $(PNR_SCRIPTS)/libs.tcl $(PNR_SCRIPTS)/rc.tcl $(PNR_VIEWS_$(1)))
$(PNR_BUILD)/$(1)/8_final.odb: $(PNR_BUILD)/$(1)/stamps/8_final.md5
	$$(call pnr_run,$(1),8_final,$(PNR_SCRIPTS)/final.tcl,PNR_INPUT=$(PNR_BUILD)/$(1)/$$(call pnr_final_input,$(1)).odb PNR_OUTPUT=$$@.tmp)
	@mv $$@.tmp $$@

$(call pnr_stamp,$(1),8_gds,$(PNR_BUILD)/$(1)/8_final.odb $(PNR_PLATFORM)/KLayout/asap7.lyt $(PNR_LEFS) $(PNR_GDS) \
  $(PNR_GDS_$(1)) $(filter %.lef,$(PNR_VIEWS_$(1))))
$(PNR_BUILD)/$(1)/8_final.gds: $(PNR_BUILD)/$(1)/stamps/8_gds.md5
	@echo "$(1) 8_gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --output $(PNR_BUILD)/$(1)/klayout.lyt --reference-dir $(PNR_BUILD)/$(1) \
	  --lef-files $(PNR_LEFS) $(filter %.lef,$(PNR_VIEWS_$(1)))
	@GDS_ALLOW_EMPTY=fakeram7_256x34 QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(PNR_BUILD)/$(1)/8_final.def -rd in_files="$(PNR_GDS) $(PNR_GDS_$(1))" -rd seal_file= \
	  -rd out_file=$(PNR_BUILD)/$(1)/8_final.tmp.gds -rd tech_file=$(PNR_BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_BUILD)/$(1)/logs/8_gds.log 2>&1 \
	  || { tail -n 30 $(PNR_BUILD)/$(1)/logs/8_gds.log; exit 1; }
	@if grep -v 'DEF UNITS does not match' $(PNR_BUILD)/$(1)/logs/8_gds.log | grep -q '^Warning'; then \
	  grep '^Warning' $(PNR_BUILD)/$(1)/logs/8_gds.log | head -n 5; echo "$(1) GDS streamed with warnings"; exit 1; fi
	@mv $(PNR_BUILD)/$(1)/8_final.tmp.gds $$@

.PHONY: global-route-$(1) route-$(1) eco-$(1) pre-final-$(1) final-$(1) gds-$(1)
global-route-$(1): $(PNR_BUILD)/$(1)/7_1_grt.odb
route-$(1): $(PNR_BUILD)/$(1)/7_2_route.odb
	@grep -E 'Detailed route DRC markers|Unrouted nets' $(PNR_BUILD)/$(1)/logs/7_2_route.log
eco-$(1): $(PNR_BUILD)/$(1)/7_3_eco.odb
	@cat $(PNR_BUILD)/$(1)/reports/7_3_eco.rpt
	@grep -E 'ECO' $(PNR_BUILD)/$(1)/logs/7_3_eco.log
# the database that the final stage reads: the last ECO round's, or the route
pre-final-$(1): $(PNR_BUILD)/$(1)/$$(call pnr_final_input,$(1)).odb
final-$(1): $(PNR_BUILD)/$(1)/8_final.odb
	@head -n 5 $(PNR_BUILD)/$(1)/reports/8_final.rpt
gds-$(1): $(PNR_BUILD)/$(1)/8_final.gds
endef

$(foreach level,bank_pair eu_regfile,$(eval $(call pnr_route_level,$(level))))
$(foreach level,bank_pair eu_regfile,$(eval $(call pnr_eco_round,$(level),7_3_eco,7_2_route))$(eval $(call pnr_eco_round,$(level),7_4_eco,7_3_eco)))

# Bump feed points in the top's sign-off configuration, checked against the
# top's grid. The grid is read as it stands, since a prerequisite would let
# make rerun the stages behind it.
.PHONY: power-sources power-sources-fails
POWER_SOURCES_CONFIG ?= $(CONFIG_eu_regfile)
power-sources:
	@test -f $(PNR_BUILD)/eu_regfile/3_pdn.odb || { echo "FAIL $(PNR_BUILD)/eu_regfile/3_pdn.odb is missing"; exit 1; }
	@mkdir -p $(PNR_BUILD)/eu_regfile/logs
	@SOURCES_INPUT=$(PNR_BUILD)/eu_regfile/3_pdn.odb SOURCES_CONFIG=$(POWER_SOURCES_CONFIG) $(OPENROAD) -exit -no_init \
	  scripts/power_sources.tcl > $(PNR_BUILD)/eu_regfile/logs/power_sources_cover.log 2>&1 \
	  || { grep '^FAIL' $(PNR_BUILD)/eu_regfile/logs/power_sources_cover.log || tail -n 5 $(PNR_BUILD)/eu_regfile/logs/power_sources_cover.log; exit 1; }
	@grep -c 'feed points reach every point' $(PNR_BUILD)/eu_regfile/logs/power_sources_cover.log | grep -qx 2 \
	  || { tail -n 5 $(PNR_BUILD)/eu_regfile/logs/power_sources_cover.log; echo "FAIL the coverage of the feed points was not read"; exit 1; }
	@SOURCES_INPUT=$(PNR_BUILD)/eu_regfile/3_pdn.odb $(OPENROAD) -exit -no_init scripts/power_sources.tcl > $(PNR_BUILD)/eu_regfile/logs/power_sources.log 2>&1 \
	  || { tail -n 5 $(PNR_BUILD)/eu_regfile/logs/power_sources.log; exit 1; }
	@sed -n '/^sources\.VDD/,$$p' $(PNR_BUILD)/eu_regfile/logs/power_sources.log > $(PNR_BUILD)/eu_regfile/power_sources.toml
	@awk '/^sources\.VDD/ { on = 1 } on { print } on && /^\]$$/ && ++closed == 2 { exit }' $(POWER_SOURCES_CONFIG) \
	  | diff - $(PNR_BUILD)/eu_regfile/power_sources.toml > /dev/null \
	  || { echo "FAIL power.sources in $(POWER_SOURCES_CONFIG) differ from the grid: see $(PNR_BUILD)/eu_regfile/power_sources.toml"; exit 1; }
	@echo "power.sources match the top's M8 and M9 straps and reach the whole die ($$(grep -o M9 $(PNR_BUILD)/eu_regfile/power_sources.toml | wc -l) points)"

# a configuration with one VDD point moved off its strap's centre line, and
# the clean run's array, which leaves the east end without a point
power-sources-fails:
	@mkdir -p $(PNR_BUILD)/eu_regfile/logs
	@sed '0,/\["M9", \([0-9]*\)\.[0-9]*, /s//["M9", \1.500, /' $(CONFIG_eu_regfile) > $(PNR_BUILD)/eu_regfile/moved_source.toml
	@! cmp -s $(CONFIG_eu_regfile) $(PNR_BUILD)/eu_regfile/moved_source.toml
	@if $(MAKE) --no-print-directory power-sources POWER_SOURCES_CONFIG=$(PNR_BUILD)/eu_regfile/moved_source.toml \
	  > $(PNR_BUILD)/eu_regfile/logs/power_sources_bad.log 2>&1; then echo "power-sources passed a moved point"; exit 1; fi
	@grep -q '^FAIL power.sources in .*moved_source.toml differ' $(PNR_BUILD)/eu_regfile/logs/power_sources_bad.log \
	  || { cat $(PNR_BUILD)/eu_regfile/logs/power_sources_bad.log; echo "power-sources failed for another reason"; exit 1; }
	@echo "power-sources fails on a moved feed point, as it should"
	@if $(MAKE) --no-print-directory power-sources POWER_SOURCES_CONFIG=tests/cases/power_sources_corner.toml \
	  > $(PNR_BUILD)/eu_regfile/logs/power_sources_gap.log 2>&1; then echo "power-sources passed an array with no point over u_pair7"; exit 1; fi
	@grep '^FAIL no VDD feed point within .*/power_sources_corner.toml' $(PNR_BUILD)/eu_regfile/logs/power_sources_gap.log \
	  || { cat $(PNR_BUILD)/eu_regfile/logs/power_sources_gap.log; echo "power-sources failed for another reason"; exit 1; }
	@echo "power-sources fails on a region without a feed point, as it should"

# Hand-off views of a level: GDS, abstract LEF, Liberty at each corner (and
# the early-path companion at SS and FF, model_min.py),
# netlist, extracted SPEF at each corner and the constraints of both modes,
# then their check. The top's folder also holds the partition's netlist,
# which its own instantiates eight times. The rules are written out for each
# level: make skips pattern rules for a phony target, and as a pattern rule
# this one never ran ("Nothing to be done").
HANDOFF_PARTITIONS_eu_regfile := bank_pair
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LAYER_MAP := $(PNR_PLATFORM)/KLayout/asap7.lyt
HANDOFF_THREADS := 2

define pnr_handoff
.PHONY: handoff-$(1) handoff-check-$(1) handoff-check-fails-$(1)
handoff-$(1): $(PNR_BUILD)/$(1)/8_final.gds $(PNR_BUILD)/$(1)/views/$(1).lef \
  $(foreach block,$(HANDOFF_PARTITIONS_$(1)),$(PNR_BUILD)/$(block)/views/$(block).lef)
	@rm -rf $(PNR_BUILD)/$(1)/handoff
	@mkdir -p $(PNR_BUILD)/$(1)/handoff
	@cp $(PNR_BUILD)/$(1)/8_final.gds $(PNR_BUILD)/$(1)/handoff/$(1).gds
	@cp $(addprefix $(PNR_BUILD)/$(1)/views/$(1),.lef _slow.lib _fast.lib _typical.lib _slow_min.lib _fast_min.lib .v _slow.spef _fast.spef) \
	  $(foreach block,$(HANDOFF_PARTITIONS_$(1)),$(PNR_BUILD)/$(block)/views/$(block).v) $(PNR_BUILD)/$(1)/handoff/
	@cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PNR_BUILD)/$(1)/handoff/
	@ls $(PNR_BUILD)/$(1)/handoff
	@$(MAKE) --no-print-directory handoff-check-$(1)

# The database is read as it stands: a prerequisite would let make rerun
# the stages behind it.
handoff-check-$(1):
	@test -f $(PNR_BUILD)/$(1)/8_final.odb || { echo "FAIL $(PNR_BUILD)/$(1)/8_final.odb is missing"; exit 1; }
	@mkdir -p $(PNR_BUILD)/$(1)/logs
	@HANDOFF_DB=$(PNR_BUILD)/$(1)/8_final.odb HANDOFF_DB_OUT=$(PNR_BUILD)/$(1)/handoff_db.txt \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_db.tcl > $(PNR_BUILD)/$(1)/logs/handoff_db.log 2>&1 \
	  || { tail -n 5 $(PNR_BUILD)/$(1)/logs/handoff_db.log; echo "FAIL the ports of $(PNR_BUILD)/$(1)/8_final.odb were not read"; exit 1; }
	@$$(call handoff_check,$(1),$(PNR_BUILD)/$(1)/handoff) > $(PNR_BUILD)/$(1)/logs/handoff_check.log 2>&1 \
	  || { grep '^FAIL' $(PNR_BUILD)/$(1)/logs/handoff_check.log || tail -n 5 $(PNR_BUILD)/$(1)/logs/handoff_check.log; exit 1; }
	@tail -n 1 $(PNR_BUILD)/$(1)/logs/handoff_check.log

# one broken copy of the views for each fault, each of which the check must fail
handoff-check-fails-$(1):
	@test -f $(PNR_BUILD)/$(1)/handoff_db.txt || { echo "FAIL run make handoff-check-$(1) first"; exit 1; }
	@rm -rf $(PNR_BUILD)/$(1)/handoff_cases
	@mkdir -p $(PNR_BUILD)/$(1)/handoff_cases
	@$(HANDOFF_PYTHON) tests/cases/handoff_damage.py $(PNR_BUILD)/$(1)/handoff $(1) $(PNR_BUILD)/$(1)/handoff_cases
	@$$(call handoff_case,$(1),lef_pin,a LEF pin renamed,LEF pins: .* only in the LEF: clk_renamed)
	@$$(call handoff_case,$(1),lef_outline,a LEF outline one column wider,LEF outline)
	@$$(call handoff_case,$(1),lef_layer,a LEF pin on another layer,pin layers differ)
	@$$(call handoff_case,$(1),lib_pin,a Liberty without one bus bit,slow Liberty pins: .* only in the netlist)
	@$$(call handoff_case,$(1),lib_bus,a Liberty bus one bit wider,fast Liberty bus ranges differ)
	@$$(call handoff_case,$(1),lib_corner,the fast Liberty as the slow one,slow Liberty is written at 0.77 V)
	@$$(call handoff_case,$(1),netlist_direction,a netlist input turned into an output,slow Liberty directions differ)
	@$$(call handoff_case,$(1),spef_missing,a folder without the fast SPEF,every view of $(1) .*missing or empty: $(1)_fast.spef)
	@$$(call handoff_case,$(1),gds,a GDS label renamed,pin labels: .* only in the GDS: clk_renamed)
	@$$(call handoff_case,$(1),gds,a GDS shape past the outline,GDS top cell's bounding box)
endef

# $(1) level, $(2) hand-off folder
handoff_check = $(HANDOFF_PYTHON) scripts/handoff_check.py --level $(1) --views $(2) --db $(PNR_BUILD)/$(1)/handoff_db.txt \
  --layer-map $(HANDOFF_LAYER_MAP) $(addprefix --partition ,$(HANDOFF_PARTITIONS_$(1)))

# $(1) level, $(2) case, $(3) what is broken, $(4) the FAIL line expected
handoff_case = \
	log=$(PNR_BUILD)/$(1)/handoff_cases/$(2).log; \
	if $(call handoff_check,$(1),$(PNR_BUILD)/$(1)/handoff_cases/$(2)) > $$log 2>&1; then \
	  echo "handoff check passed $(3)"; exit 1; fi; \
	grep -q "^FAIL $(4)" $$log || { grep '^FAIL' $$log; echo "handoff check failed $(3) for another reason"; exit 1; }; \
	echo "handoff check fails on $(3), as it should"

$(foreach level,bank_pair eu_regfile,$(eval $(call pnr_handoff,$(level))))
