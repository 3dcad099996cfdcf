# Stitch the scan chains by placed location
#
# Each chain holds one clock domain, found by tracing the flop's clock pin back
# through clock gates and buffers to a port. The flops of a domain are ordered
# in a serpentine over bands across the longer side of their spread, and the
# order is cut into as many chains as the domain has scan ports.

source [file join [file dirname [info script]] scan_common.tcl]

# Flops by clock domain
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_ports $domain] } {
    error "scan flop [$inst getName] is clocked from $domain, which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_domain $domain [list $inst [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

set scan_enable [port_load_net scan_en]

# The scan inputs have no loads when the ports are buffered, so they get their
# port buffer here, at the pin, and the detailed placement legalizes it.
proc scan_in_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_in\[$port\]]
  set net [port_load_net scan_in\[$port\]]
  if { [llength [$net getBTerms]] == 0 } {
    return $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$port]
  set buffered [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

dict for {domain flops} $flops_by_domain {
  # Serpentine over 5.4 um bands
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set across [expr { $width > $height ? 1 : 2 }]
  set along [expr { 3 - $across }]
  set band_size 5.4
  set keyed {}
  foreach flop $flops {
    set band [expr { int([lindex $flop $across] / $band_size) }]
    set position [lindex $flop $along]
    if { $band % 2 } {
      set position [expr { -$position }]
    }
    lappend keyed [list $band $position [[lindex $flop 0] getName] [lindex $flop 0]]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }]

  # Cut into chains
  set ports [dict get $chain_ports $domain]
  set count [llength $ordered]
  set chains [llength $ports]
  set index 0
  foreach port $ports {
    set first [expr { $index * $count / $chains }]
    set last [expr { ($index + 1) * $count / $chains - 1 }]
    set chain [lrange $ordered $first $last]

    # A chain must not end on the first stage of a synchronizer, since the
    # crossing check then sees the scan output launched from it. The last
    # flop that is not in a synchronizer is moved to the end.
    set tail [expr { [llength $chain] - 1 }]
    while { $tail >= 0 && [regexp -nocase {(^|[./])u_[^./]*sync} [[lindex $chain $tail] getName]] } {
      incr tail -1
    }
    if { $tail < 0 } {
      error "scan chain $port holds synchronizer flops only"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    # Stitch
    set previous [scan_in_net $port]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out is tied low in the RTL, and the interface holds it at zero in
    # functional mode. The chain's tail reaches it through an AND with
    # scan_en (scan_out_gate_PORT), which flow/scripts/scan_reorder.tcl finds
    # again after the tree. Follow the port's buffers back to the tie cell
    # and feed the last buffer from the gate instead.
    set out_net [[$block findBTerm scan_out\[$port\]] getNet]
    set driver [net_driver $out_net]
    while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set buffer_input [[$driver getInst] findITerm A]
      set upstream [net_driver [$buffer_input getNet]]
      if { $upstream == "NULL" || ![string match BUF* [[[$upstream getInst] getMaster] getName]] } {
        break
      }
      set driver $upstream
    }
    if { $driver == "NULL" } {
      error "scan_out\[$port\] has no driver"
    } elseif { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set buffer_input [[$driver getInst] findITerm A]
      set source [net_driver [$buffer_input getNet]]
      if { $source == "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]] } {
        error "scan_out\[$port\] is buffered from logic, not from a tie"
      }
      set near [$driver getInst]
      $buffer_input disconnect
      set gated [odb::dbNet_create $block scan_out_gated_$port]
      $buffer_input connect $gated
    } elseif { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      set near [$driver getInst]
      $driver disconnect
      set gated $out_net
    } else {
      error "scan_out\[$port\] is driven by [[$driver getInst] getName], not by a tie"
    }
    set vt [lindex [split [[$near getMaster] getName] _] end]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$vt] scan_out_gate_$port]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$near getLocation]
    $gate setPlacementStatus PLACED
    utl::report "Scan chain $port: $domain, [llength $chain] flops"
    incr index
  }
}

# Remove tie cells that now drive nothing
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
