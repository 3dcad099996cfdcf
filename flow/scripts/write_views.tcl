# Abstract LEF and one corner's timing model of a placed partition
#
# One session per corner, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top. The SDC is
# read without set_driving_cell, which the model would otherwise count into
# every arc from the clock port.

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)

set views $::env(PNR_DIR)/views
file mkdir $views
set file [open $::env(PNR_SDC) r]
set sdc_lines [split [read $file] "\n"]
close $file
set views_sdc $views/$::env(LEVEL)_$corner.sdc
set file [open $views_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] "\n"]
close $file
read_sdc $views_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $views/$::env(LEVEL)_$corner.lib
if { $corner == "fast" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
