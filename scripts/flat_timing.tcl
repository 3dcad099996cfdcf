# Flat timing of eu_regfile with its bank_pair partitions

set scripts_dir [file dirname [file normalize [info script]]]
set flow_scripts [file join [file dirname $scripts_dir] flow scripts]
set flat_dir $::env(FLAT_DIR)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set stage [expr { [info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "placement" }]
if { $stage ni {placement final} } {
  fail "unknown stage $stage"
}

# Extraction, one level a session (openroad)

if { $::env(FLAT_STEP) eq "extract" } {
  set level $::env(FLAT_LEVEL)
  set ::env(PNR_NETLIST) $::env(FLAT_NETLIST)
  set ::env(PNR_REPAIR_VT) {L R SL}
  set ::env(PNR_CORNER) slow
  source $flow_scripts/libs.tcl

  read_db $::env(FLAT_INPUT)
  if { $stage eq "final" } {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLAT_SDC)
  source $platform_dir/setRC.tcl

  # Taps, fill and other physical-only cells stay out of the netlist
  set block [ord::get_db_block]
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst isPhysicalOnly] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
      lappend physical $master
    }
  }
  set physical [lsort -unique $physical]

  # Tree buffers are counted as in the clock tree report
  set tree_buffers 0
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      incr routed
    }
    set driver [$net getFirstOutput]
    if { [$net getSigType] eq "CLOCK" && $driver ne "NULL"
         && ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      incr tree_buffers
    }
  }

  # A database without wires before routing gets estimated parasitics, clock
  # nets on M5 as in the clock tree stage.
  set spef $flat_dir/$level.spef
  if { $stage eq "placement" } {
    set method estimated
    estimate_parasitics -placement -spef_file $spef
  } elseif { $routed > 0 } {
    set method extracted
    source [file join [file dirname $scripts_dir] flow scripts kit_cuts.tcl]
    set_kit_cut_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  } else {
    set method estimated
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef
  }
  write_verilog -remove_cells $physical $flat_dir/$level.v

  if { ![file exists $spef] || [file size $spef] == 0 } {
    fail "no parasitics written for $level"
  }
  set file [open $flat_dir/$level.tree w]
  puts $file "tree_buffers $tree_buffers routed_nets $routed parasitics $method"
  close $file
  puts "EXTRACTED $level parasitics $method routed_nets $routed tree_buffers $tree_buffers"
  exit 0
}

# Timing, both levels in one session a corner (sta)

sta::set_thread_count $::env(FLAT_THREADS)
set corner [expr { [info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow" }]
if { ![dict exists {slow SS fast FF} $corner] } {
  fail "unknown corner $corner"
}
set corner_code [dict get {slow SS fast FF} $corner]

source $scripts_dir/sta_libs.tcl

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

read_spef $flat_dir/eu_regfile.spef
foreach name $partitions {
  read_spef -path $name $flat_dir/bank_pair.spef
}

# Clock trees
#
# The partitions must have their trees. A top without one still has its
# clocks as bare nets, so its clocks stay ideal and the clock report counts
# only the partitions' own trees.
set clocks ideal
set top_ideal 0
set parasitics estimated
if { $stage eq "final" } {
  foreach level {bank_pair eu_regfile} {
    set tree_file $flat_dir/$level.tree
    if { ![file exists $tree_file] } {
      fail "$tree_file is missing"
    }
    set file [open $tree_file r]
    set tree [read $file]
    close $file
    if { ![regexp {^tree_buffers (\d+) routed_nets (\d+) parasitics (\w+)} $tree -> buffers routed method] } {
      fail "$tree_file does not parse"
    }
    dict set tree_buffers $level $buffers
    dict set methods $level $method
  }
  if { [dict get $tree_buffers bank_pair] == 0 } {
    fail "bank_pair has no clock tree"
  }
  if { [dict get $tree_buffers eu_regfile] == 0 } {
    set top_ideal 1
    puts "NOTE eu_regfile has no clock tree, so clocks are ideal in timing and the top's clock sinks count as 0 ps"
  } else {
    set ::clock_tree_built 1
    set clocks propagated
  }
  set parasitics [join [lsort -unique [dict values $methods]] " and "]
}

read_sdc $::env(FLAT_SDC)
if { [info exists ::env(FLAT_CASE)] } {
  source $::env(FLAT_CASE)
}

puts "Timing at $corner_code in func mode, $clocks clocks, $parasitics parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
if { $stage eq "final" } {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
puts ""

# Annotation
#
# A port with no load has no net. At placement the estimate writes no clock
# nets, since clocks are ideal there. Every other driver must carry
# parasitics.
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
  if { $stage eq "placement" && [sta::is_clock $pin] } {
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
  set clock_drivers [llength [lmap name $missing {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || ![sta::is_clock $pin] } continue
    set name
  }]]
  fail "[llength $missing] drivers without parasitics ($clock_drivers on clock nets), $partial partly annotated"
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

set checks {max setup}
if { $stage eq "final" } {
  lappend checks min hold
}
foreach {delay check} $checks {
  puts "Worst $check path"
  report_checks -path_delay $delay -sort_by_slack -digits 1 -fields {fanout cap slew}

  puts "20 worst $check paths (slack ps, route, startpoint, endpoint)"
  set worst [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $worst 0 19] {
    puts [path_line $path_end]
  }
  puts ""
}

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
foreach {delay check} $checks {
  puts "Worst $check path through each partition port (slack ps, route, startpoint, endpoint)"
  foreach port [lsort [dict keys $ports]] {
    set pins [get_pins [lmap name $partitions { string cat $name/$port* }]]
    set path_end [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] 0]
    if { $path_end eq "" } {
      puts [format "%-16s %-6s unconstrained" $port [dict get $ports $port]]
    } else {
      puts [format "%-16s %-6s %s" $port [dict get $ports $port] [path_line $path_end]]
    }
  }
  puts ""
}

foreach {from to} {rd_valid ret_valid rd_data ret_data coll_head_done coll_all_done} {
  puts "Worst path from $from to $to"
  report_checks -path_delay max -digits 1 -fields {fanout cap} \
    -through [get_pins [lmap name $partitions { string cat $name/$from* }]] \
    -through [get_pins [lmap name $partitions { string cat $name/$to* }]]
}
puts "Worst request path into a partition"
report_checks -path_delay max -digits 1 -fields {fanout cap} \
  -through [get_pins [lmap name $partitions { string cat $name/req_* }]]

proc slack_ps {delay} {
  sta::time_sta_ui [sta::worst_slack_cmd $delay]
}

proc tns_ns {delay} {
  expr { [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] / 1000.0 }
}

if { $stage eq "placement" } {
  puts [format "FLAT TIMING wns_ps %.1f tns_ns %.3f" [slack_ps max] [tns_ns max]]
  exit 0
}

# Failing setup endpoints
#
# One line per failing endpoint with its worst path's logic levels and the
# part of its data delay spent on wires, for scripts/endpoint_classes.py.
# Point arrivals are in ps. A point on a load pin ends a wire arc, any
# other point a cell arc.
proc load_pin {pin} {
  if { [get_property $pin is_port] } {
    return [expr { [get_property $pin direction] eq "output" }]
  }
  expr { [get_property $pin direction] eq "input" }
}

set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set file [open $flat_dir/failing_setup_$corner.tsv w]
puts $file "slack_ps\tlevels\twire_ps\tdata_ps\troute\tstartpoint\tendpoint"
foreach path_end $failing {
  set levels 0
  set wire 0.0
  set previous ""
  set first ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" } {
      if { [load_pin $pin] } {
        set wire [expr { $wire + $arrival - $previous }]
      } else {
        incr levels
      }
    } else {
      set first $arrival
    }
    set previous $arrival
  }
  puts $file [format "%.1f\t%d\t%.1f\t%.1f\t%s\t%s\t%s" [get_property $path_end slack] $levels \
    $wire [expr { $previous - $first }] [route $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
puts "Failing setup endpoints: [llength $failing], listed in $flat_dir/failing_setup_$corner.tsv"
puts ""

puts [format "FLAT TIMING corner %s setup_wns_ps %.1f setup_tns_ns %.3f hold_wns_ps %.1f hold_tns_ns %.3f clocks %s" \
  $corner [slack_ps max] [tns_ns max] [slack_ps min] [tns_ns min] $clocks]
puts ""

source $scripts_dir/flat_clock.tcl
