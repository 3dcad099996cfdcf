# Register tree delay at the top, set again on extracted wires
#
# The tree stage sets the top's register delay on estimated wires, and those
# put the trunk to the partition pins about 90 ps slower than extraction
# finds it (340 ps against 248 ps at SS in the first pass), so the top's
# registers ended up after the partitions' flops. Here the delay chains ahead
# of the register pair buffers (trunk_delay*) are shortened or lengthened by
# whole buffers, the same count on each,
# until the registers' mean arrival meets the partitions' mean flop arrival:
# the pins' mean arrival plus the mean of the early and late clock tree paths
# of the partition's slow timing model. The change is read once, from each
# buffer's own delay, since the nets it joins have no extracted wires yet.

source $scripts_dir/clock_taps.tcl

# Partition pins
#
# The trunk's branches are balanced on the tree stage's placement wires.
# Routed, they can drift apart: in the run of 10fe881 the four west pins
# arrived at 248.5 to 253.0 ps at SS on extracted wires and the four east
# pins at 219.6 to 228.9 ps, whose west trunk nets carry up to twice the
# wire of their east twins, and flat skew read 113.8 ps against the 100 ps
# target (runs/setup_recovery.rst). Here, from the trunk's root down, at
# each trunk buffer whose output feeds two branches, the branch whose
# partition pins arrive earlier on average gets whole BUFx16f delays at its
# input, as many as leave the two means within half a delay of each other.
# A delay is read from the trunk_delay buffers below the pins (BUFx16f
# driving BUFx16f), and each level below is judged on the arrivals that the
# delays above it leave, since the nets they make have no extracted wires.

# mean late rising delay of the buffers whose names match a pattern, from
# input to output; stops with the message given when there is none
proc mean_buffer_delay {pattern message} {
  set steps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set name [$inst getName]
      lappend steps [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
    }
  }
  if { ![llength $steps] } {
    error $message
  }
  return [expr { [tcl::mathop::+ {*}$steps] / [llength $steps] }]
}

# partition clock pins below a trunk buffer: through any buffer but the
# register chains (trunk_delay, rtap, tap_delay)
# count buffers of a cell ahead of an instance's input A, at its place
proc insert_delays {inst count cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set load [get_pins [$inst getName]/A]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $name -net_name ${name}_clk
  }
}

# the input pins that a buffer's output drives
proc buffer_loads {inst} {
  return [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : [continue] }
  }]
}

proc trunk_pins_under {inst} {
  set pins {}
  foreach iterm [buffer_loads $inst] {
    set load [$iterm getInst]
    if { [[$load getMaster] isBlock] } {
      if { [[$iterm getMTerm] getName] eq "clk" } {
        lappend pins [$load getName]/clk
      }
    } elseif { [string match BUF* [[$load getMaster] getName]] \
      && ![regexp {^(trunk_delay|rtap_|tap_delay|eco_tap_delay)} [$load getName]] } {
      set pins [concat $pins [trunk_pins_under $load]]
    }
  }
  return $pins
}

proc pin_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [dict get $::pin_arrival $pin] + [dict get $::pin_shift $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc balance_pins {inst} {
  set branches {}
  foreach iterm [buffer_loads $inst] {
    set load [$iterm getInst]
    if { [[$load getMaster] isBlock] || ![string match BUF* [[$load getMaster] getName]] } {
      continue
    }
    set pins [trunk_pins_under $load]
    if { [llength $pins] } {
      lappend branches [list $load $pins]
    }
  }
  if { [llength $branches] > 2 } {
    error "trunk buffer [$inst getName] feeds [llength $branches] branches to partition pins"
  }
  if { [llength $branches] == 2 } {
    lassign [lindex $branches 0] first first_pins
    lassign [lindex $branches 1] second second_pins
    set first_mean [pin_mean $first_pins]
    set second_mean [pin_mean $second_pins]
    if { $first_mean < $second_mean } {
      set early $first
      set early_pins $first_pins
    } else {
      set early $second
      set early_pins $second_pins
    }
    set count [expr { int(round(abs($first_mean - $second_mean) / $::pin_step)) }]
    insert_delays $early $count BUFx16f_ASAP7_75t_L pin_delay
    foreach pin $early_pins {
      dict set ::pin_shift $pin [expr { [dict get $::pin_shift $pin] + $count * $::pin_step }]
    }
    incr ::pin_added $count
    utl::report [format "trunk %s: branches at %.1f and %.1f ps, %d delay buffers ahead of %s" \
      [$inst getName] $first_mean $second_mean $count [$early getName]]
  }
  foreach branch $branches {
    balance_pins [lindex $branch 0]
  }
}

set pin_block [ord::get_db_block]
set pin_shift [dict create]
set pin_list {}
foreach inst [$pin_block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]] } {
    dict set pin_shift [$inst getName]/clk 0.0
    lappend pin_list [$inst getName]/clk
  }
}
set pin_step [mean_buffer_delay trunk_delay* "no trunk_delay buffer to measure a partition pin delay by"]
# the trunk's root: up from a partition pin to the buffer on the clock port's net
set pin_root [[[[[$pin_block findInst [lindex [split [lindex $pin_list 0] /] 0]] findITerm clk] getNet] getFirstOutput] getInst]
for {set depth 0} {[llength [[[$pin_root findITerm A] getNet] getBTerms]] == 0} {incr depth} {
  if { $depth > 20 } {
    error "no trunk root found above [lindex $pin_list 0]"
  }
  set pin_root [[[[$pin_root findITerm A] getNet] getFirstOutput] getInst]
}
if { [llength [trunk_pins_under $pin_root]] != [llength $pin_list] } {
  error "trunk root [$pin_root getName] reaches [llength [trunk_pins_under $pin_root]] of [llength $pin_list] partition pins"
}
set pin_arrival [dict create]
foreach pin $pin_list {
  dict set pin_arrival $pin [get_property [get_pins $pin] arrival_max_rise]
}
set pin_before [dict values $pin_arrival]
set pin_added 0
balance_pins $pin_root
set pin_after [lmap pin $pin_list { expr { [dict get $pin_arrival $pin] + [dict get $pin_shift $pin] } }]
utl::report [format "partition pins %.1f to %.1f ps, %.1f ps a delay buffer, %d added, about %.1f to %.1f ps after" \
  [tcl::mathfunc::min {*}$pin_before] [tcl::mathfunc::max {*}$pin_before] $pin_step $pin_added \
  [tcl::mathfunc::min {*}$pin_after] [tcl::mathfunc::max {*}$pin_after]]

# Tap sides
#
# The tree stage holds every tap side within 12 ps on estimated wires, and
# routed they spread over 83 ps (runs/top_eco_trial.rst). Each side later
# than 12 ps before the latest gets whole BUFx2 delays ahead of its tap
# buffer, counted from the tree stage's own tap delays as extracted here.
# This runs before the root balance below, which then moves every side
# together onto the partitions' flops.
set tap_clock [get_property [get_clocks clk] full_name]
set tap_sides {}
dict for {x entries} [tap_means $tap_clock] {
  dict for {side entry} $entries {
    lappend tap_sides [list [expr { [dict get $entry sum] / [dict get $entry count] }] [dict get $entry inst] $x$side]
  }
}
if { [llength $tap_sides] < 2 } {
  error "fewer than two register tap sides found"
}
set tap_step [mean_buffer_delay tap_delay* "no tap delay buffer to measure"]
set tap_latest [tcl::mathfunc::max {*}[lmap side $tap_sides { lindex $side 0 }]]
set tap_added 0
foreach side $tap_sides {
  lassign $side arrival tap label
  set count [expr { int(round(($tap_latest - $arrival) / $tap_step)) }]
  if { $tap_latest - $arrival <= 12.0 || $count < 1 } {
    continue
  }
  insert_delays $tap $count BUFx2_ASAP7_75t_L eco_tap_delay
  incr tap_added $count
  utl::report [format "tap %s at %.1f ps: %d delay buffers" $label $arrival $count]
}
utl::report [format "tap sides %.1f to %.1f ps, %.1f ps a delay buffer, %d added" \
  [tcl::mathfunc::min {*}[lmap side $tap_sides { lindex $side 0 }]] $tap_latest $tap_step $tap_added]

set balance_block [ord::get_db_block]
set partition_pins {}
foreach inst [$balance_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
    lappend partition_pins [get_pins [$inst getName]/clk]
  }
}

set lag [partition_flop_lag]

set pin_arrivals [lmap pin $partition_pins { get_property $pin arrival_max_rise }]
set target [expr { [tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $lag }]
set clock [get_property [get_property [lindex $partition_pins 0] clocks] full_name]
set mean [mean_register_arrival $clock]

# the chains: each register pair buffer (rtap_2_*) hangs from its
# partition's pin net through a chain of trunk_delay buffers, listed from
# the pin net down
set chains {}
foreach inst [$balance_block getInsts] {
  if { ![string match rtap_2_* [$inst getName]] } {
    continue
  }
  set chain {}
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while { $driver != "NULL" && [string match trunk_delay* [[$driver getInst] getName]] } {
    set chain [linsert $chain 0 [$driver getInst]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  lappend chains $chain
}
if { [llength $chains] != [llength $partition_pins] } {
  error "[llength $chains] register pair buffers for [llength $partition_pins] partitions"
}
set steps {}
foreach chain $chains {
  foreach buffer $chain {
    lappend steps [expr { [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$buffer getName]/A] arrival_max_rise] }]
  }
}
set gap [expr { $mean - $target }]
# A round on a database that an earlier round balanced may find every chain
# taken out (the registers were late): with nothing to measure or take out,
# the balance is left as it stands and the gap reported. Registers early by
# such a database still stop the stage, since a delay can't be measured.
if { ![llength $steps] } {
  if { $gap < 0 } {
    error [format "no trunk_delay buffer ahead of the register pair buffers to measure, registers %.1f ps early" [expr { -$gap }]]
  }
  utl::warn FLW 2 [format "no trunk_delay buffer left ahead of the register pair buffers: registers %.1f ps after the partition flops, left so" $gap]
  set step 0.0
  set shortest 0
} else {
  set step [expr { [tcl::mathop::+ {*}$steps] / [llength $steps] }]
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]]
}

# Every chain loses or gains the same count, so that the tap balance holds.
set removed 0
set added 0
set left $gap
while { $step > 0 && $left > $step / 2.0 && $removed < $shortest } {
  set next {}
  foreach chain $chains {
    remove_delay_buffer [lindex $chain 0]
    lappend next [lrange $chain 1 end]
  }
  set chains $next
  set left [expr { $left - $step }]
  incr removed
}
set dbu [$balance_block getDbUnitsPerMicron]
while { $step > 0 && $left < -$step / 2.0 && $added < 20 } {
  set next {}
  foreach chain $chains {
    set first [lindex $chain 0]
    set load [get_pins [$first getName]/A]
    lassign [$first getLocation] x y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name trunk_delay -net_name trunk_delay_clk
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
    lappend next [linsert $chain 0 [$balance_block findInst [get_full_name [get_cells -of_objects $driver]]]]
  }
  set chains $next
  set left [expr { $left + $step }]
  incr added
}
utl::report [format "partition flops at %.1f ps (pins %.1f to %.1f, lag %.1f), registers at %.1f ps: %d delay buffers a chain taken out, %d added, about %.1f ps left" \
  $target [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $lag $mean $removed $added $left]
