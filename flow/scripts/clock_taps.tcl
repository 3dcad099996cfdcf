# Register taps, the cells that clock them and the register tree's delay
# buffers, shared by the tree, global-route and ECO stages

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

# mean arrival of a clock's standard-cell registers
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [clock_registers $clock] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $sum / $count }]
}

# The partitions' flops lag their clock pins by the partition's own tree:
# the mean of the early and late clock tree paths of its slow timing model
# (the first of PNR_BLOCK_LIBS).
proc partition_flop_lag {} {
  set file [open [string map {CORNER slow} [lindex $::env(PNR_BLOCK_LIBS) 0]] r]
  set model [read $file]
  close $file
  set lag {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)}]
    if { ![regexp $pattern $model -> value] } {
      error "no $type clock tree path in the partition model"
    }
    lappend lag $value
  }
  return [expr { ([lindex $lag 0] + [lindex $lag 1]) / 2.0 }]
}

# Takes a delay buffer out of a clock path: its loads go back onto its input
# net, and the buffer and its output net are destroyed.
proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { $iterm != [$buffer findITerm Y] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
