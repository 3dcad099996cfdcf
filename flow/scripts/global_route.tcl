# Global route on the built clock tree

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
source $scripts_dir/routing.tcl

# Without -allow_congestion an overflow stops the stage.
set reports $::env(PNR_DIR)/reports
pin_access
global_route -verbose -congestion_iterations 30 \
  -congestion_report_file $reports/7_1_congestion.rpt

# The ASAP7 technology LEF has no antenna rules, so check_antennas and
# repair_antennas have nothing to work on and are left out.

# timing on global-route parasitics
set report $reports/7_1_grt.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report

write_db $::env(PNR_OUTPUT)
