# Utilization and slow-corner timing of the placed design, in func mode

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr { double($dbu) * $dbu }]

# Utilization
#
# Cell area counts logic only (no tap, endcap or fill). The free area is the
# core less the SRAMs and their halos, which is what placement can use.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $area_unit }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$inst isPhysicalOnly] && ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / $area_unit }]
}
set core_area [expr { [[$block getCoreArea] area] / $area_unit }]

set file [open $::env(PNR_OUTPUT) w]
puts $file [format "cells %d" $cells]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilization %.3f (cells and SRAMs over the core)" [expr { ($cell_area + $macro_area) / $core_area }]]
puts $file [format "row_utilization %.3f (cells over the rows left beside the SRAMs)" [expr { $cell_area / $row_area }]]
close $file

# Timing in func mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $::env(PNR_OUTPUT).timing
report_tns -digits 1 >> $::env(PNR_OUTPUT).timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $::env(PNR_OUTPUT).timing

set file [open $::env(PNR_OUTPUT) a]
puts $file [format "wns_ps %.1f" [sta::time_sta_ui [expr { min(0.0, [sta::worst_slack_cmd max]) }]]]
puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file ""
set timing [open $::env(PNR_OUTPUT).timing r]
puts $file [read $timing]
close $timing
close $file
file delete $::env(PNR_OUTPUT).timing
