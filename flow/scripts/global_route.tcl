# Global route on the built clock tree

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl

# Capacity by layer for routing only (placement keeps the flat 0.25). The
# first bank_pair route left M2 and M3 at 63% and 77% after global route,
# against 13% to 50% above, and its detailed-route markers sat mostly on M2
# and M3, where pin access also takes tracks. Less of M2 and M3 on offer
# sends the longer wires up to M4 and M5. The second pass's markers then sat
# mostly on M4 (M4.S.2, M4.AUX.3 and M4.S.1 were 370 of the first 450 in
# sign-off's deck), where the SRAM pins escape and the 0.15 that global
# route assumed left it fuller than the detailed router could take; M4 gets
# 0.25, as the strip's wire count assumes.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15

# A few dozen overflowing cells are left to the detailed router, which
# resolves them locally. More than 80 stops the stage, since the router
# then takes hours and rarely converges. The limit was 50 until the
# partition models carried their derated checks: the top's extra hold
# buffers then left 58 cells, which its detailed route cleared in the
# rounds that 35 had taken, to 0 markers (runs/model_checks.rst).
#
# A level can ask for resistance-aware layer assignment
# (PNR_GRT_RESISTANCE_AWARE). The top's return bus runs up to 430 um along
# the strip to five partitions from one driver, and on M2 to M4 (22 to 34
# ohm/um, against 12 on M6) such a net read 410 ps of wire and 1.2 ns of
# slew at u_pair7 in the top's run after release 1.1 (-48.6 ps). On that
# run's tree the option took global route from -3.5 to +8.4 ps with the same
# 30 overflowing cells.
set reports $::env(PNR_DIR)/reports
file delete $reports/7_1_congestion.rpt
set grt_args {}
if { [info exists ::env(PNR_GRT_RESISTANCE_AWARE)] && $::env(PNR_GRT_RESISTANCE_AWARE) } {
  lappend grt_args -resistance_aware
}
pin_access
global_route -verbose -congestion_iterations 10 -allow_congestion {*}$grt_args \
  -congestion_report_file $reports/7_1_congestion.rpt
# The router writes the report only when something overflows.
set overflow_cells 0
if { [file exists $reports/7_1_congestion.rpt] } {
  set file [open $reports/7_1_congestion.rpt r]
  set overflow_cells [regexp -all -line {^violation type:} [read $file]]
  close $file
}
utl::report "Global route overflowing cells: $overflow_cells"
if { $overflow_cells > 80 } {
  error "global route left $overflow_cells overflowing cells"
}

# The ASAP7 technology LEF has no antenna rules, so check_antennas and
# repair_antennas have nothing to work on and are left out.

# The top repairs timing again here (PNR_GRT_REPAIR).
if { [info exists ::env(PNR_GRT_REPAIR)] } {
  source $scripts_dir/global_route_repair.tcl
}

# timing on global-route parasitics
set report $reports/7_1_grt.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

write_db $::env(PNR_OUTPUT)
