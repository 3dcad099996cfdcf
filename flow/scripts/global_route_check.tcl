# Global route of the placed design: overflow, congestion map and timing

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl

# Ten congestion iterations bound the run on a congested design, and the
# overflow left after them is what the check reads.
set reports $::env(PNR_DIR)/reports
tee -file $::env(PNR_OUTPUT) [list global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $reports/congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $::env(PNR_OUTPUT)
report_tns -digits 1 >> $::env(PNR_OUTPUT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(PNR_OUTPUT)
write_db $::env(PNR_DIR)/5_groute.odb

# Overflow fails the check once every report is written.
set file [open $::env(PNR_OUTPUT) r]
set text [read $file]
close $file
if { ![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total_overflow] } {
  error "no usage table in the global route report"
}
utl::report "Global route overflow: $total_overflow"
if { $total_overflow > 0 } {
  error "global route overflow $total_overflow"
}
