# Vt mix and banned instances of one level; run by sta (netlist) or openroad (database)

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "vt_report: error: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc read_list {path} {
  if {![file readable $path]} {
    puts "vt_report: error: cannot read $path"
    exit 2
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

set design [require VT_DESIGN]
set top [require VT_TOP]
set limit [expr {[info exists ::env(VT_SLVT_LIMIT)] ? $::env(VT_SLVT_LIMIT) : 0.25}]

# libraries and design
foreach lib [require VT_LIBERTY] {
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $top
}
read_sdc [require VT_SDC]

# cell classes
set banned [dict create]
foreach line [read_list [require VT_BANNED]] {
  lassign $line cell classes
  dict set banned $cell [split $classes ","]
}
set approved [dict create]
foreach cell [read_list [require VT_APPROVED]] {
  dict set approved [string trim $cell] 1
}

# count instances
array set count {RVT 0 LVT 0 SLVT 0 sram 0 physical 0 partition 0}
array set offenders {fractional_drive {} three_input_group {} slvt_clock_tree {} not_approved {}}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]

  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    incr count(physical)
    continue
  }
  if {[string match fakeram* $cell]} {
    incr count(sram)
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
    incr count(partition)
    continue
  }
  set vt [dict get {R RVT L LVT SL SLVT} $suffix]
  incr count($vt)

  if {[dict exists $banned $cell]} {
    foreach class [dict get $banned $cell] {
      lappend offenders($class) "$name $cell"
    }
  } elseif {![dict exists $approved $cell]} {
    lappend offenders(not_approved) "$name $cell"
  }

  # A cell belongs to the clock tree when one of its outputs carries a
  # clock. Register clock pins are sinks and do not count.
  if {$vt eq "SLVT"} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        lappend offenders(slvt_clock_tree) "$name $cell"
        break
      }
    }
  }
}

# report
set logic [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
set share [expr {$logic ? double($count(SLVT)) / $logic : 0.0}]
puts "Vt report of $top ($design)"
puts [format "  %-24s %8d" "RVT" $count(RVT)]
puts [format "  %-24s %8d" "LVT" $count(LVT)]
puts [format "  %-24s %8d" "SLVT" $count(SLVT)]
puts [format "  %-24s %8d" "standard cells" $logic]
puts [format "  %-24s %8d" "SRAM macros" $count(sram)]
puts [format "  %-24s %8d" "fill, tap and decap" $count(physical)]
puts [format "  %-24s %8d" "partitions, black boxes" $count(partition)]
puts [format "  SLVT share %.1f%% (limit %.0f%%)" [expr {100.0 * $share}] [expr {100.0 * $limit}]]

set failed 0
if {$logic == 0} {
  puts "  error: no standard cell found"
  set failed 1
}
if {$share > $limit} {
  puts "  SLVT share is over the cap"
  set failed 1
}
puts "Banned instances"
foreach class {fractional_drive three_input_group slvt_clock_tree not_approved} {
  set found $offenders($class)
  puts [format "  %-24s %8d" $class [llength $found]]
  foreach item [lrange $found 0 9] {
    puts "    $item"
  }
  if {[llength $found] > 10} {
    puts "    ..."
  }
  if {[llength $found]} {
    set failed 1
  }
}
puts [expr {$failed ? "VT REPORT FAIL" : "VT REPORT PASS"}]
exit $failed
