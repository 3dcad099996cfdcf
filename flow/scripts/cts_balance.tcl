# Register tree delay at the top, to meet the partitions' flops
#
# The top's registers should be clocked with the partitions' flops, which lag
# their clock pins by the partition's own tree. That lag is the mean of the
# early and late clock tree paths of the slow timing model. The register tree
# gets whole buffers at its root until it meets the partitions' mean arrival.

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/dont_use.tcl
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl
source $scripts_dir/clock_taps.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trunks lose the long-wire repair's buffers
#
# cts.tcl repairs every clock net longer than PNR_CTS_MAX_WIRE (35 um at
# the top, for the leaf nets' slew) and so also buffers the trunks to the
# partitions (trunk_*) and to the register taps (rtap_*). On the fourth pass
# that put up to seven BUFx3 to BUFx12f on each trunk path: 288 ps of the
# partition pins' 620 ps at SS after routing, where one BUFx16f a level
# drives the wire. The repair stops on a dont_touch net (RSZ-3006) rather
# than skip it, so its buffers come out here, from the clock port down to
# the tap and trunk buffers.
proc trunk_repair_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(wire|max_length)[0-9]+$} [$inst getName]] } {
      lappend found [$inst getName]
      lappend found {*}[trunk_repair_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set trunk_nets {}
foreach inst [$block getInsts] {
  if { [regexp {^(trunk_|rtap_)} [$inst getName]] } {
    lappend trunk_nets [[$inst findITerm Y] getNet]
    # up from each trunk buffer through the repair's buffers to the port net
    set net [[$inst findITerm A] getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![regexp {^(wire|max_length)[0-9]+$} [[$driver getInst] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend trunk_nets $net
  }
}
set trunk_nets [lsort -unique $trunk_nets]
set trunk_buffers {}
foreach net $trunk_nets {
  lappend trunk_buffers {*}[trunk_repair_buffers $net]
}
utl::report "Long-wire repair buffers taken off the trunks: [llength $trunk_buffers]"
# remove_buffers with no argument would take out every buffer
if { [llength $trunk_buffers] } {
  remove_buffers {*}$trunk_buffers
  estimate_parasitics -placement
}

# A trunk branch longer than 70 um gets one BUFx16f half way along: the
# root's two branches run about 123 um each way along the strip. Without
# the repair's buffers the routed trunk read 194 to 267 ps of slew at TT on
# those branches (trial on the fourth pass's top, extracted), against
# Liberty's 320 ps. A repeater every 35 um, as the repair had done, put the
# partition pins about 100 ps later on global-route wires, for five more
# BUFx16f on each path.
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach inst [$block getInsts] {
  if { ![regexp {^(trunk|rtap)_[0-9]+_[0-9]+[0-9]$} [$inst getName] -> kind] } {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] found dx dy
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found lx ly
    if { abs($lx - $dx) + abs($ly - $dy) <= 70 * $dbu } {
      continue
    }
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr { ($dx + $lx) / 2.0 / $dbu }] [expr { ($dy + $ly) / 2.0 / $dbu }]] \
      -buffer_name ${kind}_mid -net_name ${kind}_mid_clk
    incr repeaters
  }
}
utl::report "Trunk repeaters: $repeaters"
if { $repeaters } {
  detailed_placement
  estimate_parasitics -placement
}

# partition pins and their lag
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
    lappend partition_pins [get_pins [$inst getName]/clk]
  }
}
if { ![llength $partition_pins] } {
  error "no partition clock pins"
}

set lag [partition_flop_lag]

# Register taps (cts_taps.tcl): each side of each tap (its registers, and the
# registers behind its clock gates) is delayed by whole buffers ahead of its
# tap buffer until it meets the latest side. The gated side lags the
# registers' side by the gate and the gated tree, and a tap with many
# registers has a deeper tree.

# Each side is a list {arrival buffer}: whole delay buffers go in ahead of
# the buffer until the side is within 12 ps of the latest side of the first
# round. The target is held, since a side that overshoots would otherwise
# raise it round by round. BUFx2 adds about twice the delay of BUFx4 into
# a tap's BUFx24.
proc delay_sides {sides_proc name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set latest ""
  set count 0
  for {set round 0} {$round < 12} {incr round} {
    set sides [$sides_proc]
    if { ![llength $sides] } {
      break
    }
    if { $latest eq "" } {
      set latest [tcl::mathfunc::max {*}[lmap side $sides { lindex $side 0 }]]
    }
    set inserted 0
    foreach side $sides {
      lassign $side arrival early
      if { $arrival > $latest - 12.0 } {
        continue
      }
      set input [expr { [string match ICG* [[$early getMaster] getName]] ? "CLK" : "A" }]
      set load [get_pins [$early getName]/$input]
      lassign [$early getLocation] ex ey
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [expr { $ex / double($dbu) }] [expr { $ey / double($dbu) }]] \
        -buffer_name $name -net_name ${name}_clk
      incr inserted
    }
    if { !$inserted } {
      break
    }
    incr count $inserted
    read_sdc $::env(PNR_SDC)
    estimate_parasitics -placement
  }
  return $count
}

set clock [get_property [get_property [lindex $partition_pins 0] clocks] full_name]
proc tap_sides {} {
  set sides {}
  dict for {x entries} [tap_means $::clock] {
    dict for {side entry} $entries {
      lappend sides [list [expr { [dict get $entry sum] / [dict get $entry count] }] [dict get $entry inst]]
    }
  }
  return $sides
}
set tap_delays [delay_sides tap_sides tap_delay]
dict for {x sides} [tap_means $clock] {
  set line "tap at $x um:"
  foreach side {r g} {
    if { [dict exists $sides $side] } {
      append line [format " %s %.1f ps (%d)" $side [expr { [dict get $sides $side sum] / [dict get $sides $side count] }] [dict get $sides $side count]]
    }
  }
  utl::report $line
}
utl::report "tap delay buffers: $tap_delays"

# Each clock gate is then held to the latest gate in the same way, ahead of
# its CLK pin. A gate's registers hang from it without a tap buffer between,
# and the tap sides are balanced on their means only: on the fourth pass's
# trial the clones with one to three registers (u_intake.u_issue_gate's)
# were clocked about 60 ps before the mean, since their gated net got no
# tree.
proc gate_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [clock_driver $inst]
    if { $inst eq "" || [regexp {^rtap_} [$inst getName]] } {
      return ""
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  return ""
}
proc gate_sides {} {
  set sums [dict create]
  foreach pin [clock_registers $::clock] {
    set gate [gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if { $gate eq "" } {
      continue
    }
    dict lappend sums $gate [get_property $pin arrival_max_rise]
  }
  set sides {}
  dict for {gate arrivals} $sums {
    lappend sides [list [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] $gate]
  }
  return $sides
}
set gate_delays [delay_sides gate_sides gate_delay]
utl::report "clock gate delay buffers: $gate_delays"

# The partitions' clock pins are held to the latest of them in the same way,
# ahead of the trunk buffer that drives each pin.
proc pin_sides {} {
  set sides {}
  foreach pin $::partition_pins {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    lappend sides [list [get_property $pin arrival_max_rise] [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
  }
  return $sides
}
set pin_delays [delay_sides pin_sides pin_delay]
utl::report "partition pin delay buffers: $pin_delays"

set pin_arrivals [lmap pin $partition_pins { get_property $pin arrival_max_rise }]
set target [expr { [tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $lag }]
set clock [get_property [get_property [lindex $partition_pins 0] clocks] full_name]
set before [mean_register_arrival $clock]

# Register roots are the pair buffers (rtap_2_*), one over each partition
# on the net that drives its clock pin (cts_trunk.tcl). Each gets the same
# whole BUFx16f delays ahead of it, round by round, so that the tap balance
# above holds.
set port_net [[$block findBTerm [get_property [get_property [get_clocks $clock] sources] full_name]] getNet]
set register_roots {}
foreach inst [$block getInsts] {
  if { [string match rtap_2_* [$inst getName]] } {
    set input [$inst findITerm A]
    if { [$input getNet] == $port_net } {
      error "register pair buffer [$inst getName] hangs from the clock port"
    }
    lappend register_roots $inst
  }
}
if { [llength $register_roots] != [llength $partition_pins] } {
  error "[llength $register_roots] register pair buffers for [llength $partition_pins] partitions"
}

# Each root gets at least one, so that the ECO stage has a delay step to
# measure and to take out on extracted wires.
set delays 0
set mean $before
while { $delays == 0 || $mean < $target - 10.0 } {
  if { $delays == 40 } {
    error "register tree still [expr { $target - $mean }] ps early after 40 delay buffers a root"
  }
  foreach root $register_roots {
    set load [get_pins [$root getName]/A]
    lassign [$root getLocation] root_x root_y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
      -location [list [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }]] \
      -buffer_name trunk_delay -net_name trunk_delay_clk
  }
  incr delays
  detailed_placement
  read_sdc $::env(PNR_SDC)
  estimate_parasitics -placement
  set mean [mean_register_arrival $clock]
}
set after $mean
utl::report [format "partition pins %.1f to %.1f ps, flop lag %.1f ps, target %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $lag $target]
utl::report [format "registers at %.1f ps, after %d delay buffers a root %.1f ps" $before $delays $after]

# timing again on the moved clock
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# The trunk's nets take the root net's non-default rule (double spacing),
# and so do the buffers that the long-wire repair put on them. They run 2 um
# above the partitions' north edges, where each partition's 656 return-bus
# pins escape. On the third pass global route spent 75 minutes in rounds of
# extra iterations there, giving up the rule on one trunk net a round
# (GRT-0273, eight times); with the trunk_* nets alone on the default rule it
# went on to a repair buffer's net. Every net from a partition's clock pin
# up to the root net gets the default rule.
set cleared {}
foreach pin $partition_pins {
  set net [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk]
  set net [$net getNet]
  while { $net != "NULL" && $net != $port_net } {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
}
utl::report "Trunk nets given the default rule: [llength [lsort -unique $cleared]]"
global_connect
write_db $::env(PNR_OUTPUT)
