# Supply feed points of the top for signoff's [power] table
#
# The SoC's bumps feed the top at one point per rail every 50 um in both
# directions. The array is centred on the die with enough columns and rows
# that every point of the die lies within half a pitch of a bump site, so the
# die's edges and the strip get bumps of their own. Each point then moves to
# the nearest crossing of its rail's M9 and M8 straps, which lies inside the
# bump's pad. The lines printed go into signoff/eu_regfile.toml as they are.
#
# With SOURCES_CONFIG set, the file's points are checked instead: every point
# of the die needs a point of each rail within half a pitch, plus half that
# rail's strap pitch, in x and in y.

read_db $::env(SOURCES_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set pitch 50.0

# Strap centre lines of a rail on one layer: {centre low high}, along the strap
proc straps { block net_name layer upright } {
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      set width [expr { [$box xMax] - [$box xMin] }]
      set height [expr { [$box yMax] - [$box yMin] }]
      if { ($height > $width) != $upright } {
        error "$net_name has an $layer shape across its straps at [$box xMin] [$box yMin]"
      }
      if { $upright } {
        lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
          [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
      } else {
        lappend straps [list [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
          [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
      }
    }
  }
  if { [llength $straps] == 0 } {
    error "$net_name has no $layer strap"
  }
  return [lsort -real -index 0 $straps]
}

proc widest_gap { straps } {
  set gap 0.0
  foreach low [lrange $straps 0 end-1] high [lrange $straps 1 end] {
    set gap [expr { max($gap, [lindex $high 0] - [lindex $low 0]) }]
  }
  return $gap
}

# Centre of the strap nearest to a position that runs past the other coordinate
proc nearest { straps position across } {
  set best ""
  foreach strap $straps {
    lassign $strap centre low high
    if { $across < $low || $across > $high } {
      continue
    }
    set distance [expr { abs($centre - $position) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $centre
      set best_distance $distance
    }
  }
  return $best
}

# First point of the die that no point reaches, or nothing
#
# Coverage only changes where a point's reach begins or ends in y, so the
# die is tested on those lines and halfway between them. On each, the reach
# of the points in range must join up across the whole width.
proc uncovered { points reach_x reach_y die_width die_height } {
  set lines [list 0.0 $die_height]
  foreach point $points {
    lassign $point x y
    foreach edge [list [expr { $y - $reach_y }] [expr { $y + $reach_y }]] {
      if { $edge > 0 && $edge < $die_height } {
        lappend lines $edge
      }
    }
  }
  set lines [lsort -real -unique $lines]
  set tests {}
  foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
    lappend tests $low [expr { ($low + $high) / 2 }]
  }
  lappend tests $die_height

  foreach y $tests {
    set spans {}
    foreach point $points {
      lassign $point px py
      if { abs($py - $y) <= $reach_y + 1e-6 } {
        lappend spans [list [expr { $px - $reach_x }] [expr { $px + $reach_x }]]
      }
    }
    set covered 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if { $low > $covered + 1e-6 } {
        break
      }
      set covered [expr { max($covered, $high) }]
    }
    if { $covered < $die_width - 1e-6 } {
      return [list $covered $y]
    }
  }
  return {}
}

# Bump sites
set columns [expr { int(ceil($die_width / $pitch)) }]
set rows [expr { int(ceil($die_height / $pitch)) }]
set x0 [expr { ($die_width - ($columns - 1) * $pitch) / 2 }]
set y0 [expr { ($die_height - ($rows - 1) * $pitch) / 2 }]

foreach net_name {VDD VSS} {
  set upright [straps $block $net_name M9 1]
  set across [straps $block $net_name M8 0]

  # Check a configuration's points
  if { [info exists ::env(SOURCES_CONFIG)] } {
    set file [open $::env(SOURCES_CONFIG) r]
    set text [read $file]
    close $file
    set start [string first "sources.$net_name = \[" $text]
    set end [string first "\n\]" $text $start]
    if { $start < 0 || $end < 0 } {
      puts "FAIL no sources.$net_name in $::env(SOURCES_CONFIG)"
      exit 1
    }
    set points {}
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $end]] {
      lappend points [list $x $y]
    }
    set reach_x [expr { $pitch / 2 + [widest_gap $upright] / 2 }]
    set reach_y [expr { $pitch / 2 + [widest_gap $across] / 2 }]
    set gap [uncovered $points $reach_x $reach_y $die_width $die_height]
    if { $gap ne "" } {
      lassign $gap x y
      puts [format "FAIL no %s feed point within %.2f um in x and %.2f um in y of (%.2f, %.2f) in %s (%d points)" \
        $net_name $reach_x $reach_y $x $y $::env(SOURCES_CONFIG) [llength $points]]
      exit 1
    }
    puts [format "%s: %d feed points reach every point of the %.1f x %.1f um die" \
      $net_name [llength $points] $die_width $die_height]
    continue
  }

  set lines {}
  for { set row 0 } { $row < $rows } { incr row } {
    set points {}
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + $column * $pitch }]
      set y [nearest $across [expr { $y0 + $row * $pitch }] $x]
      if { $y eq "" } {
        error "no $net_name M8 strap crosses x = $x"
      }
      set x [nearest $upright $x $y]
      if { $x eq "" } {
        error "no $net_name M9 strap crosses y = $y"
      }
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
    lappend lines "  [join $points {, }]"
  }
  puts "sources.$net_name = \["
  puts [join $lines ",\n"]
  puts "\]"
}
