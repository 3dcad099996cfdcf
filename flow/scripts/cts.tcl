# Clock tree, then setup and hold repair on propagated clocks

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/dont_use.tcl
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl

# The platform estimates clock wires at 51 ohm/um, well above the M5 that
# the tree is routed on (19 ohm/um), which would inflate insertion delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# tree cells
#
# Buffers only, from the approved clock list, which holds no SLVT. LVT keeps
# insertion delay down, and the list is read rather than typed so that a
# change to the cell list reaches the tree.
set file [open $::env(PNR_CTS_CELLS) r]
set clock_cells [split [string trim [read $file]] "\n"]
close $file
set tree_buffers {}
foreach drive {4 8 12} {
  set cell BUFx${drive}_ASAP7_75t_L
  if { $cell ni $clock_cells } {
    error "$cell is not on the clock tree cell list"
  }
  lappend tree_buffers $cell
}
set root_buffer BUFx16f_ASAP7_75t_L
if { $root_buffer ni $clock_cells } {
  error "$root_buffer is not on the clock tree cell list"
}

# SRAMs off the tree
#
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers, which can clock an SRAM well ahead of the flops around it. The
# SRAM clock pins are taken off before the tree and joined to the nearest
# register leaf after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "[$inst getName] has no clock"
  }
  lappend sram_clocks $iterm [$net getName]
  $iterm disconnect
}

# Partitions off the tree
#
# Given the partitions' clock pins as sinks, the tree builder spread their
# arrivals over 190 ps and delayed the top's registers another 130 ps past
# them. The pins get a trunk of their own after the tree is built instead.
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match fakeram* [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] == "NULL" } {
    error "[$inst getName] has no clock"
  }
  lappend partition_clocks $iterm
  set partition_clock_net [[$iterm getNet] getName]
  $iterm disconnect
}

# The tree builder takes its balancing loads from the whole library, not from
# the buffer list, so SLVT is barred until the clock nets are repaired.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
# A level can ask for sink clusters of a bounded size. The top's registers
# stand thinly along the strip, and without clusters one leaf of the first
# pass spread its 11 flops over 64 um, with a clock slew of 177 ps at TT
# against 60 ps. With clusters of 20 flops the second pass's leaves still
# spread over up to 169 um (340 ps at TT), so the size is the level's too.
set cts_args {}
if { [info exists ::env(PNR_CTS_CLUSTER_DIAMETER)] } {
  lappend cts_args -sink_clustering_enable -sink_clustering_size $::env(PNR_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(PNR_CTS_CLUSTER_DIAMETER)
}
# A level with register taps (PNR_CTS_TAPS) builds the trees below them,
# and its partition trunk first: after the tree builder, insert_buffer
# stopped on the estimator's state (EST-0104).
set use_taps [expr { [llength $partition_clocks] && [info exists ::env(PNR_CTS_TAPS)] }]
if { $use_taps } {
  source $scripts_dir/cts_taps.tcl
  source $scripts_dir/cts_trunk.tcl
  lappend cts_args -clk_nets [join $tap_clusters " "]
  # No non-default rule on the top's clock nets: on the third pass global
  # route gave up the double spacing of the tree's nets near the partitions'
  # north edges one net a round (GRT-0273, 75 minutes), and the taps' trees
  # are short.
  lappend cts_args -apply_ndr none
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer {*}$cts_args

# SRAMs onto register leaves
#
# A leaf is a tree buffer that drives flops and hangs from the SRAM's own
# clock net through buffers only, so never behind a clock gate.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if { [string match BUF* $cell] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      } elseif { [regexp {^(SDF|DFF)} $cell] } {
        incr flops
      }
    }
    if { $flops } {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach {iterm root_name} $sram_clocks {
  set leaves [leaf_nets [$block findNet $root_name]]
  if { ![llength $leaves] } {
    error "no register leaf under $root_name"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::report "[[$iterm getInst] getName] clocked from [$best getName], [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] um away"
}

# A buffer of its own beside each SRAM clock pin
#
# The SRAM's clock pin loads its leaf with 25 fF, as much as about forty
# flops, at the end of a wire of up to 33 um. In release 1.0 that leaf broke
# the clock slew limit at TT (72.4 ps against 60 on g_bank[1].u_bank.wb_empty,
# which sits on the leaf's wire to g_sram[1]). A buffer beside the pin takes
# the pin's load off the leaf.
set sram_buffer BUFx8_ASAP7_75t_L
if { $sram_buffer ni $clock_cells } {
  error "$sram_buffer is not on the clock tree cell list"
}
set sram_master [[ord::get_db] findMaster $sram_buffer]
set um [$block getDbUnitsPerMicron]
set sram_index 0
foreach {iterm root_name} $sram_clocks {
  set leaf [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $sram_master sram_clkbuf_$sram_index]
  set net [odb::dbNet_create $block sram_clk_$sram_index]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { $x - 2 * $um - [$sram_master getWidth] }] [expr { $y - [$sram_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  incr sram_index
}
utl::report "SRAM clock buffers: $sram_index"

# Partition trunk
if { [llength $partition_clocks] && !$use_taps } {
  source $scripts_dir/cts_trunk.tcl
}

# Clock nets are buffered where a wire runs longer than the library's slew
# limit allows (178 um at the slow corner). That limit is far above sign-off's
# 60 ps clock slew at TT: on the second pass's top, leaf nets over about
# 35 um and the trunk's pair nets read 70 to 340 ps. A level can set a
# shorter limit (PNR_CTS_MAX_WIRE, um).
if { [info exists ::env(PNR_CTS_MAX_WIRE)] } {
  repair_clock_nets -max_wire_length $::env(PNR_CTS_MAX_WIRE)
} else {
  repair_clock_nets
}
detailed_placement
unset_dont_use $slvt_cells

# Scan chains again, in tree order, ahead of hold repair
source $scripts_dir/scan_reorder.tcl

source $scripts_dir/dont_use.tcl

# Timing on the built tree
#
# Reading the SDC again with the tree marked as built propagates the clocks
# and moves the port budgets onto the register nearest the mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# The stage loads the slow and the fast corner (PNR_CORNERS), so setup is
# repaired at slow and hold at both. Each corner is reported in a session of
# its own. At the top the register tree gets its delay first, in a session of
# its own that then repairs timing.
if { ![llength $partition_clocks] } {
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 10
}

# SLVT share
#
# Setup repair swaps cells to SLVT past the 25% cap. Cells with the most setup
# slack go back to LVT until the share is at 24%. A cell needs 10 ps of slack
# to be tried and must still meet timing afterwards, or it stays SLVT.
set logic 0
set candidates {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $cell] || ![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt] } {
    continue
  }
  incr logic
  if { $vt != "SL" } {
    continue
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property [lindex $pins 0] slack_max]
  lappend candidates [list $slack $inst [regsub {_SL$} $cell {_L}]]
}
set slvt [llength $candidates]
set allowed [expr { int(0.24 * $logic) }]
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if { $slvt <= $allowed } {
    break
  }
  lassign $candidate slack inst lvt_cell
  set cell [get_cells [$inst getName]]
  set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if { [get_property $pin slack_max] < 10 } {
    continue
  }
  replace_cell $cell $lvt_cell
  if { [get_property $pin slack_max] < 0 } {
    replace_cell $cell [regsub {_L$} $lvt_cell {_SL}]
    continue
  }
  incr slvt -1
  incr swapped
}
utl::report "SLVT back to LVT: $swapped, SLVT share [format %.1f [expr { 100.0 * $slvt / $logic }]]%"
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(PNR_OUTPUT)
