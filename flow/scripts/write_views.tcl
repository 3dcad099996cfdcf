# Abstract LEF and one corner's timing model of a level
#
# From a database with a clock tree (PNR_VIEWS_TREE = 1) the clocks are
# propagated, so the model carries the tree's insertion delay; from a routed
# one (PNR_VIEWS_WIRES = extract) the wires are extracted, else estimated
# from placement.
# One session per corner, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top. The SDC is
# read without set_driving_cell, which the model would otherwise count into
# every arc from the clock port.

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)

set views $::env(PNR_VIEWS_DIR)
file mkdir $views
set file [open $::env(PNR_SDC) r]
set sdc_lines [split [read $file] "\n"]
close $file
set views_sdc $views/$::env(LEVEL)_$corner.sdc
set file [open $views_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] "\n"]
close $file

# From extraction the SPEF is written and read back, since extract_parasitics
# does not annotate the timer by itself (every wire then counts as zero), and
# the SDC is read after it. Placement estimates need the clocks first.
source $platform_dir/setRC.tcl
if { $::env(PNR_VIEWS_TREE) } {
  set ::clock_tree_built 1
}
switch $::env(PNR_VIEWS_WIRES) {
  extract {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/$::env(LEVEL)_$corner.spef
    read_spef $views/$::env(LEVEL)_$corner.spef
    read_sdc $views_sdc
  }
  placement {
    read_sdc $views_sdc
    estimate_parasitics -placement
  }
  default { error "PNR_VIEWS_WIRES must be extract or placement" }
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $views/$::env(LEVEL)_$corner.lib
if { $corner == "fast" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}

# netlist and parasitics, once
if { $corner == "slow" } {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isPhysicalOnly] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      lappend physical $master
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/$::env(LEVEL).v
  if { $::env(PNR_VIEWS_WIRES) eq "extract" } {
    file copy -force $views/$::env(LEVEL)_$corner.spef $views/$::env(LEVEL).spef
  }
}
