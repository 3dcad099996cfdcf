# Scan chains in clock tree order, after the tree is built
#
# The chains are stitched by location after global placement, before there is
# a tree. Two neighbours on a chain that hang on different leaves then see the
# clock apart by the uncommon part of their branches (a clock gate and two
# buffer levels in bank_pair), derated early on one side and late on the
# other, and shift hold repair put a buffer on 2,895 of bank_pair's scan
# inputs. Here the flops of each clock domain are laid out again in the order
# of a walk down the tree: the flops of one leaf follow each other, nearest
# first, and the subtrees under one net are visited nearest first, so that a
# link between leaves mostly joins two leaves of one parent. The order is cut
# into the domain's chains as the stitch cut it. Ports, domains, the scan_en
# gate before scan_out and the rule that no chain ends on a synchronizer are
# kept; buffers that drove only scan inputs are removed.

source [file join [file dirname [info script]] scan_common.tcl]

proc reorder_location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc reorder_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The scan input behind a net, through buffers, and the buffers passed.
# Returns {SI iterm or gate iterm} and appends buffers to the named list.
proc reorder_next { net buffers_var } {
  upvar $buffers_var buffers
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if { [string match SDFH* $cell] && $pin == "SI" } {
      lappend found $iterm
    } elseif { [string match scan_out_gate_* [$inst getName]] && $pin == "A" } {
      lappend found $iterm
    } elseif { [regexp {^(BUF|HB\d)} $cell] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        set inner [reorder_next $output buffers]
        if { [llength $inner] } {
          lappend buffers $inst
          lappend found {*}$inner
        }
      }
    }
  }
  return $found
}

# Flops of a chain in order, from its scan_in load net to its gate
proc reorder_walk { port buffers_var } {
  upvar $buffers_var buffers
  set net [port_load_net scan_in\[$port\]]
  set flops {}
  while { 1 } {
    set found [reorder_next $net buffers]
    if { [llength $found] != 1 } {
      error "scan chain $port: [llength $found] scan loads on [$net getName]"
    }
    set iterm [lindex $found 0]
    set inst [$iterm getInst]
    if { [string match scan_out_gate_* [$inst getName]] } {
      if { [$inst getName] != "scan_out_gate_$port" } {
        error "scan chain $port ends at [$inst getName]"
      }
      return [list $flops $iterm]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if { [llength $flops] > 100000 || $net == "NULL" } {
      error "scan chain $port does not end"
    }
  }
}

# Subtree of a clock net: flops of the set that it clocks, by net
proc reorder_collect { net } {
  global reorder_members reorder_subtree reorder_children reorder_sinks
  set sinks {}
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [info exists reorder_members($inst)] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $inst
      continue
    }
    set output [$inst getFirstOutput]
    if { [[$inst getMaster] isBlock] || $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set cell [[$inst getMaster] getName]
    if { [regexp {^(BUF|ICG|INV)} $cell] } {
      lappend children [$output getNet]
    }
  }
  set all $sinks
  foreach child $children {
    lappend all {*}[reorder_collect $child]
  }
  set reorder_sinks($net) $sinks
  set reorder_children($net) $children
  set reorder_subtree($net) $all
  return $all
}

proc reorder_centroid { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [reorder_location $inst] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  set count [llength $insts]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Flops of a subtree in walk order, starting nearest the cursor
proc reorder_order { net cursor_var } {
  global reorder_subtree reorder_children reorder_sinks
  upvar $cursor_var cursor
  set items {}
  if { [llength $reorder_sinks($net)] } {
    lappend items [list sinks $reorder_sinks($net)]
  }
  foreach child $reorder_children($net) {
    if { [llength $reorder_subtree($child)] } {
      lappend items [list child $child]
    }
  }
  set ordered {}
  while { [llength $items] } {
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      lassign $item kind what
      set members [expr { $kind == "sinks" ? $what : $reorder_subtree($what) }]
      set distance [reorder_distance $cursor [reorder_centroid $members]]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind what
    set items [lreplace $items $best $best]
    if { $kind == "child" } {
      lappend ordered {*}[reorder_order $what cursor]
      continue
    }
    # flops of one leaf, nearest first
    set left $what
    while { [llength $left] } {
      set best -1
      set index 0
      foreach inst $left {
        set distance [reorder_distance $cursor [reorder_location $inst]]
        if { $best < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      set cursor [reorder_location $inst]
    }
  }
  return $ordered
}

proc reorder_leaf_links { chain } {
  set shared 0
  set previous ""
  foreach inst $chain {
    set net [[$inst findITerm CLK] getNet]
    if { $previous != "" && $net == $previous } {
      incr shared
    }
    set previous $net
  }
  return $shared
}

dict for {domain ports} $chain_ports {
  # the chains as stitched
  set buffers {}
  set chains {}
  set gates {}
  array unset reorder_members
  foreach port $ports {
    lassign [reorder_walk $port buffers] flops gate
    lappend chains $flops
    lappend gates $gate
    foreach inst $flops {
      set reorder_members($inst) 1
    }
  }
  set count [array size reorder_members]

  # walk down the tree from the clock port
  array unset reorder_subtree
  array unset reorder_children
  array unset reorder_sinks
  set root [[$block findBTerm $domain] getNet]
  set reached [reorder_collect $root]
  if { [llength $reached] != $count } {
    error "scan reorder: the $domain tree reaches [llength $reached] of $count chain flops"
  }
  set first_load [lindex [[port_load_net scan_in\[[lindex $ports 0]\]] getITerms] 0]
  lassign [$first_load getAvgXY] found x y
  set cursor [list $x $y]
  set ordered [reorder_order $root cursor]

  # cut into chains, and stitch again
  set index 0
  foreach port $ports old $chains gate $gates {
    set first [expr { $index * $count / [llength $ports] }]
    set last [expr { ($index + 1) * $count / [llength $ports] - 1 }]
    set chain [lrange $ordered $first $last]
    set tail [expr { [llength $chain] - 1 }]
    while { $tail >= 0 && [regexp -nocase {(^|[./])u_[^./]*sync} [[lindex $chain $tail] getName]] } {
      incr tail -1
    }
    if { $tail < 0 } {
      error "scan chain $port holds synchronizer flops only"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    set previous [port_load_net scan_in\[$port\]]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $gate disconnect
    $gate connect $previous
    utl::report "Scan chain $port after the tree: $domain, [llength $chain] flops,\
      [reorder_leaf_links $chain] links within a leaf (stitch: [reorder_leaf_links $old] of [llength $old])"
    incr index
  }

  # buffers left driving nothing, the ones nearest the scan inputs first
  set removed 0
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::report "Scan reorder $domain: $removed buffers on scan inputs removed"
}
