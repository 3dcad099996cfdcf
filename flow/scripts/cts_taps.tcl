# Register taps at the top: the core clock's own registers hang from a
# trunk of equal branches with one tap over each partition, and the tree
# builder works below each tap only
#
# On the third pass the tree builder, given every register of the strip at
# once, built a tree whose paths to neighbouring registers ran through 3 to
# 12 of the long-wire repair's buffers; the registers' arrivals spread from
# 501 to 777 ps at SS (runs/third_pass.rst). Two clock gates fed 564
# registers spread over up to 261 um, and their branches were the latest.
#
# Here each clock gate whose registers lie under more than one tap is cloned,
# one copy a tap, on the same enable, test enable and clock; every register
# and gate then goes to the tap nearest it in x. Two taps stand over each
# partition, in the strip's lowest rows where the registers sit, and one
# BUFx16f over the middle of each partition feeds its two taps from the net
# that drives that partition's clock pin (cts_trunk.tcl). Each tap's net and each gate's net
# gets a tree of its own (clock_tree_synthesis -clk_nets). cts_balance.tcl
# then delays each pair buffer to meet the partitions' flops.
#
# Sourced by cts.tcl with the partitions' clock pins already off the net
# (partition_clocks, partition_clock_net) and reads tap_clusters, the list of
# nets for the tree builder that it leaves behind.

proc tap_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set dbu [$block getDbUnitsPerMicron]
set core_net [$block findNet $partition_clock_net]

# tap positions: two over each partition, at a quarter and three quarters of
# its width, 2.7 um into the strip
set tap_xs {}
set strip_bottom 0
foreach iterm $partition_clocks {
  set box [[$iterm getInst] getBBox]
  lappend tap_xs [expr { [$box xMin] + [$box getDX] / 4 }] [expr { [$box xMin] + 3 * [$box getDX] / 4 }]
  set strip_bottom [expr { max($strip_bottom, [$box yMax]) }]
}
set tap_xs [lsort -integer $tap_xs]
set tap_y [expr { $strip_bottom + int(2.7 * $dbu) }]

proc nearest_tap {x} {
  set best 0
  set best_distance ""
  set index 0
  foreach tap_x $::tap_xs {
    set distance [expr { abs($tap_x - $x) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Clock gates on the core clock, cloned so that each tap has its own
set clones 0
set gated_nets {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { ![string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK" } {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if { $gclk == "NULL" } {
    error "clock gate [$inst getName] drives nothing"
  }
  set groups [dict create]
  foreach load [$gclk getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    dict lappend groups [nearest_tap [lindex [tap_centre $load] 0]] $load
  }
  # The largest group stays on the gate, each other group gets a copy, and
  # every gate stands at the centre of its registers.
  set order [lsort -integer -decreasing -index 1 [lmap {tap loads} $groups { list $tap [llength $loads] }]]
  lappend gated_nets [$gclk getName]
  set first 1
  foreach entry $order {
    set tap [lindex $entry 0]
    set loads [dict get $groups $tap]
    set xs [lmap load $loads { lindex [tap_centre $load] 0 }]
    set ys [lmap load $loads { lindex [tap_centre $load] 1 }]
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    if { $first } {
      $inst setLocation $x $y
      set first 0
      continue
    }
    set name "[$inst getName]_tap$tap"
    set clone [odb::dbInst_create $block $master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if { $net == "NULL" } {
        error "clock gate [$inst getName] has no net on $pin"
      }
      [$clone findITerm $pin] connect $net
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    lappend gated_nets [$clone_net getName]
    incr clones
  }
}
utl::report "Clock gates cloned for the taps: $clones"

# Sinks of the core clock by tap
set tap_loads [dict create]
foreach iterm [$core_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    error "no single timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers" }]
  dict lappend tap_loads [nearest_tap [lindex [tap_centre $iterm] 0]] [list $kind $pin]
}

# insert_buffer numbers the names it is given, so the new net and buffer are
# looked up from the loads.
proc tap_driver {net loads x y name cell} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name ${name}_clk
  return [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}

# Each tap is a pair of BUFx24: one for its registers, one for its clock
# gates, so that cts_balance.tcl can delay the registers' side to meet the
# gated registers behind the gates. The tree builder skips a net whose
# driver is one of its own tree buffers (CTS-0105), and BUFx24 is not.
set tap_clusters {}
proc tap_level {net taps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap tap $taps { lindex $::tap_xs $tap }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu }]
  set y [expr { $::tap_y / double($dbu) }]
  set loads {}
  foreach tap $taps {
    if { [dict exists $::tap_loads $tap] } {
      foreach load [dict get $::tap_loads $tap] {
        lappend loads [lindex $load 1]
      }
    }
  }
  if { ![llength $loads] } {
    return
  }
  set name rtap_[llength $taps]_[expr { int($x) }]
  if { [llength $taps] > 1 } {
    set branch [tap_driver $net $loads $x $y $name $::root_buffer]
    set half [expr { [llength $taps] / 2 }]
    tap_level $branch [lrange $taps 0 [expr { $half - 1 }]]
    tap_level $branch [lrange $taps $half end]
    return
  }
  foreach kind {registers gates} suffix {r g} {
    set kind_loads {}
    foreach load [dict get $::tap_loads [lindex $taps 0]] {
      if { [lindex $load 0] eq $kind } {
        lappend kind_loads [lindex $load 1]
      }
    }
    if { ![llength $kind_loads] } {
      continue
    }
    set tap_net [tap_driver $net $kind_loads $x $y ${name}_$suffix $::tap_buffer]
    # A gate side drives one to three gates near the tap and gets no tree:
    # given one, the tree builder left the estimator's state broken for
    # insert_buffer (EST-0104).
    if { $kind eq "registers" } {
      lappend ::tap_clusters $tap_net
    }
  }
}

# Each partition's two taps get a pair buffer (rtap_2) of their own on the
# clock net. cts_trunk.tcl then moves each pair buffer onto the trunk net
# that drives its partition's clock pin, so that the registers above a
# partition and the partition's flops share the trunk down to that net.
# On the f1e4905 run the registers had a trunk of their own from the port,
# no clock path was common, and the 5% derates on about 600 ps of clock put
# 136 ps between launch and capture on the worst flat path
# (runs/return_bus_run.rst).
set ::root_buffer $root_buffer
set ::tap_buffer BUFx24_ASAP7_75t_L
if { [llength $tap_xs] != 2 * [llength $partition_clocks] } {
  error "[llength $tap_xs] taps for [llength $partition_clocks] partitions"
}
for {set tap 0} {$tap < [llength $tap_xs]} {incr tap 2} {
  tap_level $partition_clock_net [list $tap [expr { $tap + 1 }]]
}
lappend tap_clusters {*}$gated_nets

# The other clocks (hclk) keep a tree from their ports.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port == "NULL" || [$port getNet] == "NULL" || [$port getNet] == $core_net } {
      continue
    }
    lappend tap_clusters [[$port getNet] getName]
  }
}
utl::report "Register taps: [llength $tap_xs], trees below [llength $tap_clusters] nets"
