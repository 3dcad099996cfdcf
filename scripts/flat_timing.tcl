# Flat slow-corner timing of eu_regfile with its bank_pair partitions

set scripts_dir [file dirname [file normalize [info script]]]
set flow_scripts [file join [file dirname $scripts_dir] flow scripts]
set flat_dir $::env(FLAT_DIR)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Extraction, one level a session (openroad)

if { $::env(FLAT_STEP) eq "extract" } {
  set level $::env(FLAT_LEVEL)
  set ::env(PNR_NETLIST) $::env(FLAT_NETLIST)
  set ::env(PNR_REPAIR_VT) {L R SL}
  set ::env(PNR_CORNER) slow
  source $flow_scripts/libs.tcl

  read_db $::env(FLAT_INPUT)
  read_sdc $::env(FLAT_SDC)
  source $platform_dir/setRC.tcl

  # Taps and other physical-only cells stay out of the netlist
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isPhysicalOnly] || [string match TAPCELL* $master] } {
      lappend physical $master
    }
  }
  set physical [lsort -unique $physical]

  estimate_parasitics -placement -spef_file $flat_dir/$level.spef
  write_verilog -remove_cells $physical $flat_dir/$level.v

  if { ![file exists $flat_dir/$level.spef] || [file size $flat_dir/$level.spef] == 0 } {
    fail "no parasitics written for $level"
  }
  puts "EXTRACTED $level"
  exit 0
}

# Timing, both levels in one session (sta)

sta::set_thread_count $::env(FLAT_THREADS)

# Slow-corner Liberty as the flow reads it. The platform's message
# suppressions are written for openroad, so they are repeated here.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib

read_verilog $flat_dir/eu_regfile.v
read_verilog $flat_dir/bank_pair.v
if { ![link_design eu_regfile] } {
  fail "eu_regfile does not link"
}

# Every partition must be the bank_pair netlist, and every leaf cell must
# have a timing view. A black box would drop its paths without a word.
set partitions $::env(FLAT_PARTITIONS)
foreach name $partitions {
  set inst [sta::find_instance $name]
  if { $inst eq "NULL" || [[$inst cell] name] ne "bank_pair" || [$inst is_leaf] } {
    fail "partition $name is not a linked bank_pair"
  }
}
set black_boxes 0
foreach inst [get_cells -hierarchical *] {
  if { [$inst is_leaf] && [$inst liberty_cell] eq "NULL" } {
    incr black_boxes
  }
}
if { $black_boxes > 0 } {
  fail "$black_boxes leaf cells have no timing view"
}

# Placement parasitics
read_spef $flat_dir/eu_regfile.spef
foreach name $partitions {
  read_spef -path $name $flat_dir/bank_pair.spef
}

read_sdc $::env(FLAT_SDC)

puts "Setup at SS in func mode, ideal clocks, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1

# Annotation
#
# Estimation writes no clock nets, since clocks are ideal here, and a port
# with no load has no net. Every other driver must carry parasitics.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set missing {}
set exempt {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    lappend missing $name
    continue
  }
  if { [sta::is_clock $pin] } {
    set reason clock
  } elseif { [$pin net] eq "NULL" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0 } {
    set reason unloaded
  } else {
    lappend missing $name
    continue
  }
  set scope [expr { [regexp {^(u_pair\d+)/} $name -> partition] ? $partition : "top" }]
  dict incr exempt "$scope $reason"
}
if { ![regexp {Found (\d+) partially unannotated} $annotation -> partial] } {
  fail "no parasitic annotation report"
}

puts "Unannotated drivers by scope"
puts [format "%-10s %-9s %s" scope reason drivers]
foreach key [lsort [dict keys $exempt]] {
  puts [format "%-10s %-9s %d" {*}$key [dict get $exempt $key]]
}
puts "other unannotated drivers [llength $missing], partially annotated $partial"
puts ""
if { [llength $missing] > 0 || $partial > 0 } {
  foreach name [lrange $missing 0 19] {
    puts "  $name"
  }
  fail "[llength $missing] drivers without parasitics, $partial partly annotated"
}

# Worst paths
#
# A path's route lists the scopes it passes through in order, so that a
# return-bus path reads u_pair7 > top > u_pair0.
proc scope {pin_name} {
  expr { [regexp {^(u_pair\d+)/} $pin_name -> partition] ? $partition : "top" }
}

proc route {path_end} {
  set scopes {}
  foreach point [get_property $path_end points] {
    set here [scope [get_full_name [get_property $point pin]]]
    if { [lindex $scopes end] ne $here } {
      lappend scopes $here
    }
  }
  join $scopes " > "
}

proc path_line {path_end} {
  format "%8.1f  %-26s %-60s %s" [get_property $path_end slack] [route $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

puts "Worst setup path"
report_checks -path_delay max -sort_by_slack -digits 1 -fields {fanout cap}

puts "20 worst setup paths (slack ps, route, startpoint, endpoint)"
set worst [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst 0 19] {
  puts [path_line $path_end]
}
puts ""

# Partition boundary
#
# The worst path through each bank_pair port, over all eight copies
set ports {}
foreach pin [get_pins [lindex $partitions 0]/*] {
  set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
  if { $port ne "clk" } {
    dict set ports $port [get_property $pin direction]
  }
}
puts "Worst path through each partition port (slack ps, route, startpoint, endpoint)"
foreach port [lsort [dict keys $ports]] {
  set pins [get_pins [lmap name $partitions { string cat $name/$port* }]]
  set path_end [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack] 0]
  if { $path_end eq "" } {
    puts [format "%-16s %-6s unconstrained" $port [dict get $ports $port]]
  } else {
    puts [format "%-16s %-6s %s" $port [dict get $ports $port] [path_line $path_end]]
  }
}
puts ""

foreach {from to} {rd_valid ret_valid rd_data ret_data coll_head_done coll_all_done} {
  puts "Worst path from $from to $to"
  report_checks -path_delay max -digits 1 -fields {fanout cap} \
    -through [get_pins [lmap name $partitions { string cat $name/$from* }]] \
    -through [get_pins [lmap name $partitions { string cat $name/$to* }]]
}
puts "Worst request path into a partition"
report_checks -path_delay max -digits 1 -fields {fanout cap} \
  -through [get_pins [lmap name $partitions { string cat $name/req_* }]]

puts [format "FLAT TIMING wns_ps %.1f tns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [expr { [sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0 }]]
