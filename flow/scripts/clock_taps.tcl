# Register taps and the cells that clock them, shared by the tree stage and the ECO stage

# clock pins of the standard-cell registers on a clock, clock gates left out
proc clock_registers {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] || ![regexp {_ASAP7_75t_} $cell] } {
      continue
    }
    if { [get_property [get_property $pin clocks] full_name] eq $clock } {
      lappend pins $pin
    }
  }
  return $pins
}

# the cell that drives an instance's clock input, or "" at the port
proc clock_driver {inst} {
  set cell [[$inst getMaster] getName]
  set input [expr { [string match ICG* $cell] ? "CLK" : "A" }]
  if { [regexp {_ASAP7_75t_} $cell] && [regexp {^(SDF|DFF)} $cell] } {
    set input CLK
  }
  set iterm [$inst findITerm $input]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  return [$driver getInst]
}

proc tap_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [clock_driver $inst]
    if { $inst eq "" } {
      return ""
    }
    if { [regexp {^rtap_1_(\d+)_(r|g)\d+$} [$inst getName] -> x side] } {
      return [list $x $side $inst]
    }
  }
  return ""
}

proc tap_means {clock} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [clock_registers $clock] {
    set tap [tap_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if { $tap eq "" } {
      continue
    }
    lassign $tap x side inst
    if { ![dict exists $sums $x $side] } {
      dict set sums $x $side [dict create inst $inst sum 0.0 count 0]
    }
    dict set sums $x $side sum [expr { [dict get $sums $x $side sum] + [get_property $pin arrival_max_rise] }]
    dict set sums $x $side count [expr { [dict get $sums $x $side count] + 1 }]
  }
  return $sums
}
