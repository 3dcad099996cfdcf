# Spread an ordered list of ports along one die edge
#
# edge is north, south, east or west. spans is a list of {layer from to}:
# every second routing track of that layer between from and to (um along the
# edge) is a candidate, and the ports take an even spread of the candidates
# in order, west to east or south to north.
proc place_pin_row { ports edge spans } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical_edge [expr { $edge == "east" || $edge == "west" }]

  set candidates {}
  foreach span $spans {
    lassign $span layer_name from to
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr { $vertical_edge ? [$grid getGridY] : [$grid getGridX] }]
    set keep 0
    foreach track $tracks {
      set position [expr { double($track) / $dbu }]
      if { $position < $from || $position > $to } {
        continue
      }
      if { $keep % 2 == 0 } {
        lappend candidates [list $position $layer_name]
      }
      incr keep
    }
  }
  set candidates [lsort -real -index 0 $candidates]

  set count [llength $ports]
  set slots [llength $candidates]
  if { $count > $slots } {
    error "$count ports for $slots pin slots on the $edge edge"
  }

  set index 0
  foreach port $ports {
    set slot [expr { int(($index + 0.5) * $slots / $count) }]
    lassign [lindex $candidates $slot] position layer_name
    set width [expr { double([[$tech findLayer $layer_name] getWidth]) / $dbu }]
    set length 0.192
    switch $edge {
      north { set location [list $position [expr { double([$die yMax]) / $dbu - $length / 2 }]] }
      south { set location [list $position [expr { $length / 2 }]] }
      east { set location [list [expr { double([$die xMax]) / $dbu - $length / 2 }] $position] }
      west { set location [list [expr { $length / 2 }] $position] }
    }
    set size [expr { $vertical_edge ? [list $length $width] : [list $width $length] }]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
