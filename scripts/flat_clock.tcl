# Flat clock skew and insertion delay, sourced by flat_timing.tcl after timing

# Sinks are the flop and SRAM clock pins of both levels, as in the clock tree
# report. Clock gates belong to the tree and are no sinks. Skew is the spread
# of late arrivals, insertion the latest one.
set clock_limits {clk {595 100} hclk {}}

# Without a tree at the top, each partition is measured from its clock pin
# with an ideal edge there, because the top's bare clock net would add
# nanoseconds of slew and delay. The clocks are propagated for this report
# only, since an ideal clock also gives the partition's tree ideal slews.
set entries {}
if { $top_ideal } {
  foreach name $partitions {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name/clk] -filter "direction == input"]
    if { ![llength $pins] } {
      fail "no clock pin inside $name"
    }
    set_assigned_transition 0 $pins
    dict set entries $name $pins
  }
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if { $time eq "" } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

set offsets {}
dict for {name pins} $entries {
  set late [tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin max }]]
  set early [tcl::mathfunc::min {*}[lmap pin $pins { arrival $pin min }]]
  dict set offsets $name [list $late $early]
}

# Late and early arrival at every sink
set sinks {}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] } {
    continue
  }
  set clock [get_property $pin clocks]
  if { [llength $clock] != 1 } {
    incr unclocked
    continue
  }
  set clock [get_property $clock full_name]
  set name [get_full_name $pin]
  set where [scope $name]
  set kind [expr { [string match fakeram* $cell] ? "sram" : "flop" }]
  set late [arrival $pin max]
  set early [arrival $pin min]
  if { $top_ideal && $where eq "top" } {
    set late 0.0
    set early 0.0
  } elseif { $top_ideal } {
    lassign [dict get $offsets $where] entry_late entry_early
    set late [expr { $late - $entry_late }]
    set early [expr { $early - $entry_early }]
  }
  dict lappend sinks $clock [list $late $early $where $kind $name]
}
puts "Register clock pins without exactly one clock: $unclocked"
puts ""

foreach clock [dict keys $clock_limits] {
  if { ![dict exists $sinks $clock] } {
    fail "no sinks of $clock found"
  }
  set all [dict get $sinks $clock]
  set by_late [lsort -real -index 0 $all]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set lowest [lindex [lsort -real -index 1 $all] 0]
  set insertion [lindex $last 0]
  set skew [expr { $insertion - [lindex $first 0] }]

  puts "Clock $clock at $corner_code, [llength $all] sinks"
  puts [format "  latest late arrival    %7.1f ps  %s" [lindex $last 0] [lindex $last 4]]
  puts [format "  earliest late arrival  %7.1f ps  %s" [lindex $first 0] [lindex $first 4]]
  puts [format "  earliest early arrival %7.1f ps  %s" [lindex $lowest 1] [lindex $lowest 4]]
  puts [format "  %-8s %6s %5s %9s %9s" scope flops srams late_from late_to]
  foreach where [concat top $partitions] {
    set group [lsearch -all -inline -index 2 $all $where]
    if { ![llength $group] } {
      continue
    }
    set group [lsort -real -index 0 $group]
    puts [format "  %-8s %6d %5d %9.1f %9.1f" $where \
      [llength [lsearch -all -index 3 $group flop]] [llength [lsearch -all -index 3 $group sram]] \
      [lindex $group 0 0] [lindex $group end 0]]
  }

  # The copies are identical, so each must bring the same number of sinks
  if { $clock eq "clk" } {
    set counts [lsort -unique [lmap where $partitions { llength [lsearch -all -index 2 $all $where] }]]
    if { [llength $counts] != 1 || $counts == 0 } {
      fail "partitions bring unequal or no clk sinks: $counts"
    }
  }

  set line [format "FLAT CLOCK %s corner %s sinks %d insertion_ps %.1f skew_ps %.1f" \
    $clock $corner [llength $all] $insertion $skew]
  set limits [dict get $clock_limits $clock]
  if { ![llength $limits] } {
    puts "$line limits none"
    puts ""
    continue
  }
  lassign $limits insertion_limit skew_limit
  puts "$line limits $insertion_limit $skew_limit"
  foreach {quantity value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    puts "FLAT CLOCK $clock corner $corner $quantity [expr { $value <= $limit ? "PASS" : "MISS" }]"
  }
  puts ""
}
