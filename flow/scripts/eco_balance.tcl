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
set tap_steps {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match tap_delay* [$inst getName]] } {
    set name [$inst getName]
    lappend tap_steps [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
  }
}
if { ![llength $tap_steps] } {
  error "no tap delay buffer to measure"
}
set tap_step [expr { [tcl::mathop::+ {*}$tap_steps] / [llength $tap_steps] }]
set tap_latest [tcl::mathfunc::max {*}[lmap side $tap_sides { lindex $side 0 }]]
set tap_added 0
set tap_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach side $tap_sides {
  lassign $side arrival tap label
  set count [expr { int(round(($tap_latest - $arrival) / $tap_step)) }]
  if { $tap_latest - $arrival <= 12.0 || $count < 1 } {
    continue
  }
  lassign [$tap getLocation] tx ty
  for {set index 0} {$index < $count} {incr index} {
    set load [get_pins [$tap getName]/A]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr { $tx / double($tap_dbu) }] [expr { $ty / double($tap_dbu) }]] \
      -buffer_name eco_tap_delay -net_name eco_tap_delay_clk
  }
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
