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
# A level with hardened partitions (PNR_VIEWS_FLAT = 1) gets its timing model
# from its flat netlist in a session of its own (model_flat.tcl), which reads
# the netlist, parasitics and SDC written here; this session then writes
# only those and the abstract.
set write_model [expr { ![info exists ::env(PNR_VIEWS_FLAT)] || !$::env(PNR_VIEWS_FLAT) }]
# A model written here over partitions' models: a hardened partition's model
# gives each output the latest path's clock-to-output, so its early-path
# companion (<level>_<corner>_min.lib, written at the end of this script for
# the partition) is read for the early paths. Without it the top's model took
# the partition's latest clock-to-output into its own earliest one, 10 ps
# late on the operand outputs at FF (runs/handoff_arcs.rst).
if { $write_model && [info exists ::env(PNR_BLOCK_LIBS)] } {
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

if { $write_model } {
  write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
    $views/$::env(LEVEL)_$corner.lib
}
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

# The model's check derates and its early-path companion
proc model_output_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "output $name has no net in the database"
  }
  return [get_nets [[$bterm getNet] getName]]
}
if { $write_model } {
  source $scripts_dir/model_tails.tcl
}
