# Repair on global-route wires
#
# Global route finds wires longer than placement estimated them (the top's
# strip, bank_pair's return bus), so slew, setup and hold are repaired again
# on its parasitics, and the cells that moved are routed again incrementally.
# The cell list's don't-use set holds here too, or hold repair takes the
# banned HB4xp67. A level whose SLVT share is already at the 24% that the tree
# stage leaves gets no more SLVT here, so the Vt cap of 25% holds.
source $scripts_dir/dont_use.tcl
set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $cell] || ![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] } {
    continue
  }
  incr logic
  if { $vt == "SL" } {
    incr slvt
  }
}
if { $slvt >= 0.24 * $logic } {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  utl::report "SLVT share [format %.1f [expr { 100.0 * $slvt / $logic }]]%: no SLVT in this repair"
}
# A level without partitions first trims its register tree's delay chain
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]] } {
    incr partitions
  }
}
if { !$partitions } {
  source $scripts_dir/cts_trim.tcl
}

# The incremental routes allow the overflow that the first route left (at
# most 50 cells, global_route.tcl): without it a top with 17 overflowing
# cells along the partitions' north edges stopped here (GRT-0116).
#
# Slew and load are repaired to 80% of their limits: the first pass met the
# limits on global-route wires and missed them at sign-off by up to 92 ps on
# the top's scan_en branches.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup repair on global-route wires is for the top, whose misses here are a
# few hundred long strip paths. On bank_pair's 1,693 failing endpoints it ran
# for over an hour without finishing its first pass, and again for half an
# hour when held to the worst tenth, so bank_pair leaves setup to the tree
# stage and the ECO stage (PNR_GRT_SETUP = 0).
estimate_parasitics -global_routing
if { ![info exists ::env(PNR_GRT_SETUP)] || $::env(PNR_GRT_SETUP) } {
  repair_timing -setup -setup_margin 10
}
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
