# Stops the flow after global placement on a constraint that matches nothing,
# an unconstrained endpoint, an illegal macro or an unconnected supply pin

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing; the log is named after the SDC so that
# runs on different constraint files can go side by side
set sdc_log $::env(PNR_DIR)/logs/gpl_checks_[file rootname [file tail $::env(PNR_SDC)]].log
tee -file $sdc_log "read_sdc $::env(PNR_SDC)"
set file [open $sdc_log]
set sdc_text [read $file]
close $file
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $sdc_text]
foreach line $unmatched {
  fail "constraint matches nothing: $line"
}

# unconstrained endpoints, unclocked registers, loops
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks] } {
  fail "check_setup reports unconstrained or unclocked logic"
}

# macros inside the core, placed, on the site grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    fail "macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set one [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set two [[lindex $macros $j] getBBox]
    if { [$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every supply pin on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr floating
        if { $floating <= 10 } {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if { $floating > 10 } {
  fail "[expr { $floating - 10 }] more supply pins are not on a supply net"
}

if { $failures } {
  puts "GPL CHECKS FAIL ($failures)"
  exit 1
}
puts "GPL CHECKS PASS"
