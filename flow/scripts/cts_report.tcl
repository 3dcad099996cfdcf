# Clock tree and timing after the tree, at one corner

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
set file [open $::env(PNR_REPORT) w]
puts $file "corner $corner"

# tree cells
set tree_cells [dict create]
set gates 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  if { [string match ICG* $cell] } {
    incr gates
  } else {
    dict incr tree_cells $cell
  }
}
puts $file [format "tree_buffers %d" [tcl::mathop::+ 0 {*}[dict values $tree_cells]]]
foreach cell [lsort [dict keys $tree_cells]] {
  puts $file [format "  %-24s %6d" $cell [dict get $tree_cells $cell]]
}
puts $file [format "clock_gates %d" $gates]

# Latency at every sink
#
# Sinks are the flop and SRAM clock pins, and at the top the partition clock
# pins. Clock gates are part of the tree, not sinks. Skew here covers the
# flops and SRAMs only, because a partition pin is meant to lead by the
# partition's own insertion delay. The skew and latency reports at the end add
# that delay from the partition's timing model.
sta::worst_slack_cmd max
set latency [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] } {
    continue
  }
  set clock [get_property $pin clocks]
  if { [llength $clock] != 1 } {
    continue
  }
  set clock [get_property $clock full_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late == "" || $early == "" } {
    error "no clock arrival at [get_full_name $pin]"
  }
  if { [string match fakeram* $cell] } {
    set kind sram
  } elseif { [regexp {_ASAP7_75t_} $cell] } {
    set kind flop
  } else {
    set kind partition
  }
  dict lappend latency $clock [list $late $early $kind [get_full_name $pin]]
}

proc spread {sinks column} {
  set sorted [lsort -real -index $column $sinks]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

dict for {clock all_sinks} $latency {
  set sinks [lsearch -all -inline -index 2 -not $all_sinks partition]
  lassign [spread $sinks 0] first last
  set lowest [lindex [lsort -real -index 1 $sinks] 0]
  puts $file [format "clock %s sinks %d" $clock [llength $all_sinks]]
  puts $file [format "  insertion_ps %.1f (latest arrival, %s)" [lindex $last 0] [lindex $last 3]]
  puts $file [format "  earliest_ps %.1f (earliest arrival, %s)" [lindex $lowest 1] [lindex $lowest 3]]
  puts $file [format "  skew_ps %.1f (spread of late arrivals, %s to %s)" \
    [expr { [lindex $last 0] - [lindex $first 0] }] [lindex $first 3] [lindex $last 3]]
  foreach kind {flop sram partition} {
    set group [lsearch -all -inline -index 2 $all_sinks $kind]
    if { ![llength $group] } {
      continue
    }
    lassign [spread $group 0] first last
    puts $file [format "  %-9s %5d late arrival %.1f to %.1f ps" $kind [llength $group] [lindex $first 0] [lindex $last 0]]
  }
}

# timing
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [expr { min(0.0, [sta::worst_slack_cmd max]) }]]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [expr { min(0.0, [sta::worst_slack_cmd min]) }]]]
puts $file [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $file [format "hold_violations %d" [sta::endpoint_violation_count min]]
puts $file ""
close $file

report_clock_skew -include_internal_latency -digits 1 >> $::env(PNR_REPORT)
report_clock_latency -include_internal_latency -digits 1 >> $::env(PNR_REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(PNR_REPORT)
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(PNR_REPORT)
