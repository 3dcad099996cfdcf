# Abstract LEF and one corner's timing model of a level
#
# From a database with a clock tree (PNR_VIEWS_TREE = 1) the clocks are
# propagated, so the model carries the tree's insertion delay; from a routed
# one (PNR_VIEWS_WIRES = extract) the wires are extracted, else estimated
# from placement.
# The model's setup and hold times get the in-block derates afterwards (see
# the end of this script and model_checks.py).
# One session per corner, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top. The SDC is
# read without set_driving_cell, which the model would otherwise count into
# every arc from the clock port.

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
# A hardened partition's model gives each output the latest path's
# clock-to-output, so its early-path companion (<level>_<corner>_min.lib,
# written at the end of this script for the partition) is read for the early
# paths. Without it the top's model took the partition's latest
# clock-to-output into its own earliest one, 10 ps late on the operand
# outputs at FF (runs/handoff_arcs.rst).
if { [info exists ::env(PNR_BLOCK_LIBS)] } {
  foreach lib $::env(PNR_BLOCK_LIBS) {
    set min_lib [regsub {\.lib$} [string map [list CORNER $corner] $lib] _min.lib]
    if { ![file exists $min_lib] } {
      error "no early-path model $min_lib"
    }
    read_liberty -min $min_lib
  }
}
read_db $::env(PNR_INPUT)

set views $::env(PNR_VIEWS_DIR)
file mkdir $views
set file [open $::env(PNR_SDC) r]
set sdc_lines [split [read $file] "\n"]
close $file
set views_sdc $views/$::env(LEVEL)_$corner.sdc
set file [open $views_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}] "\n"]
close $file

# From extraction the SPEF is written and read back, since extract_parasitics
# does not annotate the timer by itself (every wire then counts as zero), and
# the SDC is read after it. Placement estimates need the clocks first.
source $scripts_dir/rc.tcl
if { $::env(PNR_VIEWS_TREE) } {
  set ::clock_tree_built 1
}
switch $::env(PNR_VIEWS_WIRES) {
  extract {
    source $scripts_dir/kit_cuts.tcl
    set_kit_cut_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/$::env(LEVEL)_$corner.spef
    read_spef $views/$::env(LEVEL)_$corner.spef
    read_sdc $views_sdc
  }
  placement {
    read_sdc $views_sdc
    estimate_parasitics -placement
  }
  default { error "PNR_VIEWS_WIRES must be extract or placement" }
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $views/$::env(LEVEL)_$corner.lib
# The abstract's blockages cover the bounding box of the level's shapes: the
# core's rows on the tree stage, and on the routed level also the wires that
# run into the margin (0.169 um from the edge on the fourth pass's
# bank_pair, against 0.432 um). The top was laid out on the one and signed
# off on the other, and sign-off's macros check read them as different
# views. Every blockage is drawn over the whole outline, so that both views
# agree and no top wire runs where the routed level may have its own.
if { $corner == "fast" } {
  set lef $views/$::env(LEVEL).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
    [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  set file [open $lef r]
  set text [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  if { $obs_start < 0 || $obs_end < 0 } {
    error "no blockage section in $lef"
  }
  set layers [regexp -all -inline {LAYER [^;]*;} [string range $text $obs_start $obs_end]]
  if { ![llength $layers] } {
    error "no blockage layer in $lef"
  }
  set obs "\n  OBS"
  set seen {}
  foreach layer $layers {
    if { $layer ni $seen } {
      lappend seen $layer
      append obs "\n    $layer\n     $outline"
    }
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr { $obs_start - 1 }]]$obs[string range $text $obs_end end]"
  close $file
}

# netlist and parasitics, once
if { $corner == "slow" } {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isPhysicalOnly] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      lappend physical $master
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/$::env(LEVEL).v
  if { $::env(PNR_VIEWS_WIRES) eq "extract" } {
    file copy -force $views/$::env(LEVEL)_$corner.spef $views/$::env(LEVEL).spef
  }
}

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
set block [ord::get_db_block]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "output $name has no net in the database"
  }
  set drivers [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==output"]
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
