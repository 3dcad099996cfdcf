# Supply feed points of the top for signoff's [power] table
#
# The SoC's bumps feed the top at one point per rail on the M9 straps every
# 50 um in both directions. The grid starts half a pitch in from the die's
# south-west corner and keeps half a pitch from the north and east edges
# too. Each point moves to the centre line of the nearest M9 strap of the
# rail. The lines printed go into signoff/eu_regfile.toml as they are.

read_db $::env(SOURCES_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "no net $net_name"
  }

  # M9 strap centre lines and their extent
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      set width [expr { [$box xMax] - [$box xMin] }]
      set height [expr { [$box yMax] - [$box yMin] }]
      if { $height <= $width } {
        error "$net_name has an M9 shape that is not upright at [$box xMin] [$box yMin]"
      }
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
    }
  }
  if { [llength $straps] == 0 } {
    error "$net_name has no M9 strap"
  }

  set rows {}
  for { set y [expr { $pitch / 2 }] } { $y <= [$die yMax] / double($dbu) - $pitch / 2 } { set y [expr { $y + $pitch }] } {
    set points {}
    for { set x [expr { $pitch / 2 }] } { $x <= [$die xMax] / double($dbu) - $pitch / 2 } { set x [expr { $x + $pitch }] } {
      set best ""
      foreach strap $straps {
        lassign $strap centre bottom top
        if { $y < $bottom || $y > $top } {
          continue
        }
        set distance [expr { abs($centre - $x) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $centre
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        error "no $net_name M9 strap crosses y = $y"
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
    lappend rows "  [join $points {, }]"
  }
  puts "sources.$net_name = \["
  puts [join $rows ",\n"]
  puts "\]"
}
