# Stitch the scan chains by placed location
#
# Each chain holds one clock domain, found by tracing the flop's clock pin back
# through clock gates and buffers to a port. The flops of a domain are ordered
# in a serpentine over bands across the longer side of their spread, and the
# order is cut into as many chains as the domain has scan ports.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_ports [dict get {
  bank_pair {clk {0 1}}
  eu_regfile {clk {16 17 18 19} hclk {20}}
} $::env(LEVEL)]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_source { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [$port getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm A]
    }
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      return "[[$inst getMaster] getName]:[$inst getName]"
    }
    set net [$clock_pin getNet]
  }
  return "too deep:[$net getName]"
}

# The net that a port's loads hang on, behind its port buffer if it has one.
proc port_load_net { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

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
    set previous [port_load_net scan_in\[$port\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out is tied low in the RTL. Follow its buffers back to the tie
    # cell and feed the last buffer from the chain instead.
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
      [$block findBTerm scan_out\[$port\]] disconnect
      [$block findBTerm scan_out\[$port\]] connect $previous
    } elseif { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set buffer_input [[$driver getInst] findITerm A]
      set source [net_driver [$buffer_input getNet]]
      if { $source == "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]] } {
        error "scan_out\[$port\] is buffered from logic, not from a tie"
      }
      $buffer_input disconnect
      $buffer_input connect $previous
    } elseif { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      $driver disconnect
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex [split [[[$driver getInst] getMaster] getName] _] end]]
      set buffer [odb::dbInst_create $block $master scan_out_buffer_$port]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    } else {
      error "scan_out\[$port\] is driven by [[$driver getInst] getName], not by a tie"
    }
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
