# Clock trunk to the partitions, and the register tree's delay to match
#
# The partitions stand in one row with their clock pins on a line, so the
# trunk is a binary tree of equal branches just above them: one buffer over
# the middle, then one over each half and each pair, down to one buffer over
# each pin. A partition's clock pin loads 20.8 fF (its timing view), and with
# one buffer for each pair of pins the pins' slew at TT was 77 to 80 ps
# against 60. The register tree gets its delay in a session of its own (see
# cts_balance.tcl).

# insert_buffer numbers the names it is given, so the new net and buffer are
# looked up from the loads.
proc insert_driver {net loads x y name} {
  insert_buffer -buffer_cell $::root_buffer -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_clk
  set new_net [get_nets -of_objects [lindex $loads 0]]
  set driver [lindex [get_pins -of_objects $new_net -filter "direction == output"] 0]
  return [list [get_full_name $new_net] [get_full_name [get_cells -of_objects $driver]]]
}

proc trunk_level {net pins y} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu }]
  set loads [lmap pin $pins { get_pins [[$pin getInst] getName]/clk }]
  set name trunk_[llength $pins]_[expr { int($x) }]
  lassign [insert_driver $net $loads $x $y $name] branch
  if { [llength $pins] > 1 } {
    set half [expr { [llength $pins] / 2 }]
    trunk_level $branch [lrange $pins 0 [expr { $half - 1 }]] $y
    trunk_level $branch [lrange $pins $half end] $y
  }
}

set pins [lsort -command { apply {{a b} {
  expr { [lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1] }
}} } $partition_clocks]
set net [$block findNet $partition_clock_net]
foreach pin $pins {
  $pin connect $net
}
set dbu [$block getDbUnitsPerMicron]
# The trunk runs 2 um above the partitions' clock pins, or at y =
# PNR_CTS_TRUNK_Y um where the level asks for it. At 1ceb0fb the strip's
# lowest rows, where every partition pin's wire drops in, had no M6 left for
# the trunk: its branches climbed up to 27 um on M5 and M7 to find a track
# and back down, the west half by 42 um more than the east, and the pins of
# u_pair0 and u_pair1 were clocked 39 ps after those of u_pair6 and u_pair7
# (407 against 368 ps at SS, extracted). A trunk near the strip's north edge
# keeps its branches on the free tracks there, and each leaf buffer drives
# its partition's pin straight down on M7. At y = 172 um (trial D of
# runs/closure_trial.rst) the trunk stood in strip row 125, directly above
# lane 15's lane words (row 124, x = 30 to 44 um), whose lane bus leaves
# eastwards at that height beside u_pair0's leaf; the west branches
# detoured on M3, M5 and M7 and the west pins arrived 18.5 ps after the
# east ones. That crowding is the likely cause. The top asks for
# y = 174 um, above every lane word row (runs/setup_recovery.rst).
if { [info exists ::env(PNR_CTS_TRUNK_Y)] } {
  set trunk_y $::env(PNR_CTS_TRUNK_Y)
} else {
  set trunk_y [expr { [lindex [[lindex $pins 0] getAvgXY] 2] / double($dbu) + 2.0 }]
}
set ::root_buffer $root_buffer
trunk_level $partition_clock_net $pins $trunk_y


# register pair buffers onto the pin nets
if { [info exists tap_clusters] } {
  set moved 0
  foreach pin $pins {
    set pin_net [$pin getNet]
    set pin_x [lindex [$pin getAvgXY] 1]
    set best ""
    foreach inst [$block getInsts] {
      if { ![string match rtap_2_* [$inst getName]] } {
        continue
      }
      set input [$inst findITerm A]
      if { [$input getNet] != $net } {
        continue
      }
      lassign [$input getAvgXY] found x y
      if { $best eq "" || abs($x - $pin_x) < $best_distance } {
        set best $input
        set best_distance [expr { abs($x - $pin_x) }]
      }
    }
    if { $best eq "" } {
      error "no register pair buffer left on the clock net for [[$pin getInst] getName]"
    }
    if { $best_distance > 10 * $dbu } {
      error "register pair buffer [[$best getInst] getName] stands [expr { $best_distance / double($dbu) }] um from [[$pin getInst] getName]'s clock pin"
    }
    $best disconnect
    $best connect $pin_net
    incr moved
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match rtap_* [[$iterm getInst] getName]] } {
      error "register tap buffer [[$iterm getInst] getName] still on the clock port's net"
    }
  }
  utl::report "Register pair buffers moved onto the partition pin nets: $moved"
}
detailed_placement
