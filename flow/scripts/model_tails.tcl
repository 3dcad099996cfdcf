# The model's check derates and its early-path companion, for a session that
# has just written a level's timing model (write_views.tcl, model_flat.tcl)
#
# The caller sets scripts_dir, views and corner, and gives
# model_output_net, which returns the net of an output port.

# In-block derates of the model's checks. write_timing_model leaves the SDC's
# derates out, and the top derates the model's delay arcs but never a check
# arc, so the model's setup and hold times are short by 5% of the data path
# and the clock inside the level: in release 1.1 flat timing missed setup by
# 67.4 ps on partition inputs that the top's own timing passed through the
# model (runs/model_checks.rst). Each input is timed with the derates and
# without them, and the slack lost to them is added to its constraint tables.
set rows [list "pin,setup_rise,setup_fall,hold_rise,hold_fall"]
set kinds {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
proc input_slacks { kinds } {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set figures {}
    foreach kind $kinds {
      lappend figures [get_property $port $kind]
    }
    dict set slacks [get_full_name $port] $figures
  }
  return $slacks
}
# Inputs that the SDC leaves free (scan_en, test_mode) have check arcs in
# the model but no slack: they are timed here from an input delay of 0 on the
# first clock, which the difference does not depend on.
foreach port [all_inputs -no_clocks] {
  if { abs([get_property $port slack_max]) > 1e20 && abs([get_property $port slack_min]) > 1e20 } {
    set_input_delay 0 -clock [lindex [all_clocks] 0] $port
  }
}
set derated [input_slacks $kinds]
unset_timing_derate
set nominal [input_slacks $kinds]
dict for {port figures} $derated {
  set row [list $port]
  foreach with $figures without [dict get $nominal $port] {
    # an input without a path of that kind gets no figure
    if { abs($with) > 1e20 || abs($without) > 1e20 } {
      lappend row ""
    } else {
      lappend row [format %.3f [expr { $without - $with }]]
    }
  }
  if { [llength [lsearch -all -exact $row ""]] < 4 } {
    lappend rows [join $row ","]
  }
}
set deltas $views/$::env(LEVEL)_${corner}_derates.csv
set file [open $deltas w]
puts $file [join $rows "\n"]
close $file
# Every data input also gets the cells' max_transition (320 ps in the kit's
# Liberty), which write_timing_model leaves out (model_checks.py says why).
puts [exec python3 $scripts_dir/model_checks.py $views/$::env(LEVEL)_$corner.lib $deltas --max-transition 320]

# Earliest clock-to-output. write_timing_model gives each output one arc a
# clock edge, with the latest path's delay, so a timer that reads the model
# takes that delay for hold too (runs/handoff_views.rst: hrdata's earliest
# path left out by up to 230 ps at FF). Each output's driver is timed here
# without derates, like the model, and a companion model with each
# clock-to-output table lowered by the gap between its latest and earliest
# arrival is written beside it (<level>_<corner>_min.lib), for a timer to
# read as the library of the early paths (model_min.py). An output without
# a timed driver (a tie cell) gets no row.
set rows [list "pin,early_rise,early_fall"]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set drivers [get_pins -quiet -of_objects [model_output_net $name] -filter "direction==output"]
  if { [llength $drivers] != 1 } {
    error "output $name has [llength $drivers] drivers"
  }
  set row [list $name]
  foreach edge {rise fall} {
    set latest [get_property $drivers arrival_max_$edge]
    set earliest [get_property $drivers arrival_min_$edge]
    if { abs($latest) > 1e20 || abs($earliest) > 1e20 } {
      lappend row ""
    } else {
      lappend row [format %.3f [expr { max(0.0, $latest - $earliest) }]]
    }
  }
  if { [lindex $row 1] ne "" || [lindex $row 2] ne "" } {
    lappend rows [join $row ","]
  }
}
set early $views/$::env(LEVEL)_${corner}_early.csv
set file [open $early w]
puts $file [join $rows "\n"]
close $file
puts [exec python3 $scripts_dir/model_min.py $views/$::env(LEVEL)_$corner.lib $early \
  --out $views/$::env(LEVEL)_${corner}_min.lib]
