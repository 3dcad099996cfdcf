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
# the top's scan_en branches. A level can ask for more slew margin
# (PNR_GRT_SLEW_MARGIN, percent). bank_pair's scan enable branches read up
# to 337 ps at sign-off in release 1.0 against 320, about 1.3 times the 256
# ps that this repair had held them to, so it repairs to 70% (224 ps).
# Each global_route call sets the router's layer assignment anew, so the
# incremental routes after each repair ask for resistance-aware assignment
# again where the level asks for it (PNR_GRT_RESISTANCE_AWARE). Without it
# every net that a repair changed or whose cells the detailed placement
# moved was routed again by the plain assignment. At 1ceb0fb the return-bus
# net from place21035 to u_pair2 to u_pair4 (210 um along the strip) left
# this stage with 130 um of its guides on M4 and 67 um on M6, and sign-off
# read 783 ps of slew at its far end. On that run's tree stage the flag
# took the end of this stage from -113.6 to -100.6 ps, TNS from -1.923 to
# -1.127 ns (runs/closure_trial.rst, trial A).
set incremental_args {}
if { [info exists ::env(PNR_GRT_RESISTANCE_AWARE)] && $::env(PNR_GRT_RESISTANCE_AWARE) } {
  lappend incremental_args -resistance_aware
}
set slew_margin [expr { [info exists ::env(PNR_GRT_SLEW_MARGIN)] ? $::env(PNR_GRT_SLEW_MARGIN) : 20 }]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion {*}$incremental_args

# Setup is repaired on global-route wires at both levels. On the first pass
# bank_pair's 1,693 failing endpoints here ran for over an hour without
# finishing a pass, so it was left to the tree stage; in release 1.0 the
# partition reached global route with a few dozen (-10.8 ps, TNS -97.3 ps)
# and then missed setup by 9.5 ps and an output by 13.6 ps at sign-off.
#
# A level can ask for more setup margin (PNR_GRT_SETUP_MARGIN, ps). In
# release 1.1 bank_pair left this repair with every endpoint but
# coll_head_done at 10 ps or more, and read -4.2 ps on one of them
# (ret_valid into lane 1's last_tag_q) at sign-off: routing took up to 14 ps
# from these paths, so the partition repairs to 25 ps.
set setup_margin [expr { [info exists ::env(PNR_GRT_SETUP_MARGIN)] ? $::env(PNR_GRT_SETUP_MARGIN) : 10 }]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion {*}$incremental_args
