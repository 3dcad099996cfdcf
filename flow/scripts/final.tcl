# Final database, DEF and netlist, then slow-corner timing on extracted wires

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/rc.tcl

# Extraction drops the router's patches from the database, so every view is
# written ahead of it.
write_db $::env(PNR_OUTPUT)
write_def $::env(PNR_DIR)/8_final.def
write_verilog $::env(PNR_DIR)/8_final.v

# routed nets (sign-off reports wire length by layer)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    incr routed
  }
}
set report $::env(PNR_DIR)/reports/8_final.rpt
set file [open $report w]
puts $file [format "routed_nets %d" $routed]
close $file

# timing
#
# extract_parasitics writes its result to the database but does not annotate
# the timer: without the SPEF read back, every wire counted as zero here (a
# routed bank_pair read -8.6 ps where sign-off read -156.1 ps on the same
# wires). The SDC is read once the parasitics are in.
source $scripts_dir/kit_cuts.tcl
set_kit_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_DIR)/8_final.spef
read_spef $::env(PNR_DIR)/8_final.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set file [open $report a]
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file ""
close $file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
