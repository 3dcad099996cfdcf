# Endpoint slacks and net parasitics of one level, one corner, one wire model

set level $::env(RC_LEVEL)
set run $::env(RC_RUN)
set out $::env(RC_OUT)
set state $::env(RC_STATE)
set database [expr { $state == "final" ? "8_final" : "7_1_grt" }]
set ::env(PNR_NETLIST) $run/$level/1_synth.v
set ::env(PNR_REPAIR_VT) SL
set ::env(PNR_CORNER) $::env(RC_CORNER)
if { $level == "eu_regfile" } {
  set ::env(PNR_BLOCK_LIBS) $::env(RC_VIEWS)/bank_pair_CORNER.lib
}
set scripts_dir [file dirname [file normalize [info script]]]/../flow/scripts
source $scripts_dir/libs.tcl
file mkdir $out
set name $out/${level}_${state}_$corner

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# wires, then the SDC, in the final stage's order
read_db $run/$level/$database.odb
set ::env(LEVEL) $level
switch $state {
  place -
  grt {
    source $::env(RC_FILE)
    set method [dict get {place -placement grt -global_routing} $state]
    estimate_parasitics $method -spef_file $name.spef
  }
  unit {
    # One estimate per layer with only that layer at 1 ohm and 1 fF per um,
    # so each net's totals give the length that global route puts on it, one
    # with every via at 1 ohm for the via count, and one placement estimate
    # at 1 ohm and 1 fF per um.
    set layers {M1 M2 M3 M4 M5 M6 M7}
    set vias {V1 V2 V3 V4 V5 V6 V7}
    foreach unit [concat $layers vias] {
      foreach layer $layers {
        set value [expr { $layer == $unit ? 1.0 : 1e-10 }]
        set_layer_rc -layer $layer -resistance [expr { 1e-3 * $value }] -capacitance $value
      }
      foreach via $vias {
        set_layer_rc -via $via -resistance [expr { $unit == "vias" ? 1e-3 : 1e-10 }]
      }
      estimate_parasitics -global_routing -spef_file $out/${level}_unit_$unit.spef
    }
    set_wire_rc -signal -resistance 1e-3 -capacitance 1.0
    set_wire_rc -clock -resistance 1e-3 -capacitance 1.0
    estimate_parasitics -placement -spef_file $out/${level}_unit_place.spef

    # clock nets, fitted apart from the signal nets
    set file [open $out/${level}_clock_nets.txt w]
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] == "CLOCK" } {
        puts $file [$net getName]
      }
    }
    close $file
    utl::report "RC_MEASURE $level unit [llength $layers] layers, vias and placement"
    exit
  }
  final {
    read_spef $run/$level/8_final.spef
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/${level}_final_wires.csv > /dev/null
  }
  default {
    fail "RC_STATE must be place, grt, unit or final"
  }
}
set ::clock_tree_built 1
read_sdc $run/$level/flow.sdc

# endpoints
set check [dict get {slow slack_max fast slack_min} $corner]
set file [open $name.tsv w]
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin $check]
  if { $slack == "INF" || abs($slack) > 1e6 } {
    continue
  }
  puts $file "[get_full_name $pin]\t$slack"
  incr timed
}
close $file
if { !$timed } {
  fail "no timed endpoint in $level $state $corner"
}
# nets of the worst paths at sign-off
if { $state == "final" && $corner == "slow" } {
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -fields {net} > $out/${level}_paths.rpt
  set file [open $out/${level}_paths.rpt r]
  set path_nets [lsort -unique [regexp -all -inline -line {\S+(?= \(net\)$)} [read $file]]]
  close $file
  set file [open $out/${level}_path_nets.txt w]
  puts $file [join $path_nets "\n"]
  close $file
}

# Wire delays (load arrival less driver arrival, rise and fall) on the nets
# listed in RC_NETS, for fitting resistance to delay
if { [info exists ::env(RC_NETS)] && $corner == "slow" } {
  set file [open $::env(RC_NETS) r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set file [open $name.wires w]
  foreach net_name $names {
    set net [get_nets -quiet $net_name]
    if { $net == "" } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set rise [get_property $drivers arrival_max_rise]
    set fall [get_property $drivers arrival_max_fall]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_rise [get_property $load arrival_max_rise]
      set load_fall [get_property $load arrival_max_fall]
      if { [string is double -strict $load_rise] && [string is double -strict $rise] } {
        puts $file "$net_name\t[get_full_name $load]\t[expr { $load_rise - $rise }]\t[expr { $load_fall - $fall }]"
      }
    }
  }
  close $file
}
utl::report "RC_MEASURE $level $state $corner endpoints $timed worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd [dict get {slow max fast min} $corner]]]]"
