# Port slacks of the top, timed flat or through its Liberty model, for scripts/handoff_arcs.py

sta::set_thread_count $::env(HANDOFF_THREADS)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
if { ![dict exists {slow SS fast FF} $corner] || $view ni {flat model} } {
  puts "FAIL unknown corner $corner or view $view"
  exit 1
}
set corner_code [dict get {slow SS fast FF} $corner]

# design
if { $view eq "flat" } {
  source [file join [file dirname [file normalize [info script]]] sta_libs.tcl]
  set flat_dir $::env(HANDOFF_FLAT_DIR)
  read_verilog $flat_dir/eu_regfile.v
  read_verilog $flat_dir/bank_pair.v
  if { ![link_design eu_regfile] } {
    puts "FAIL the flat eu_regfile does not link"
    exit 1
  }
  read_spef $flat_dir/eu_regfile.spef
  foreach partition {u_pair0 u_pair1 u_pair2 u_pair3 u_pair4 u_pair5 u_pair6 u_pair7} {
    read_spef -path $partition $flat_dir/bank_pair.spef
  }
} else {
  # the model for the late paths and its companion for the early ones
  # (flow/scripts/model_min.py), as an integrator reads them
  read_liberty -max $::env(HANDOFF_LIBERTY)
  read_liberty -min $::env(HANDOFF_LIBERTY_MIN)
  read_verilog $::env(HANDOFF_WRAPPER)
  if { ![link_design eu_regfile_model] } {
    puts "FAIL the model wrapper does not link"
    exit 1
  }
}

# Constraints as the model was written: the functional clocks, loads and
# derates, scan_en and test_mode free, no driving cell. Port delays are 0 at
# the clock port, so a slack reads as period minus the port's setup or
# clock-to-output time. The model carries the tree's delay in its arcs. Its
# delay arcs are nominal, since write_timing_model leaves the SDC's derates
# out (flow/scripts/write_views.tcl), and a timer that reads the model
# derates them as those of any cell, so the model gets the cells' derates
# here too; its check arcs carry the in-block derates already
# (model_checks.py), and no timer derates a check arc.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
if { $view eq "flat" } {
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]
}
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

set bus_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata* hrdata* hreadyout hresp scan_in[20] scan_out[20]}
set bus [lmap port [get_ports $bus_ports] { get_full_name $port }]
foreach port [get_ports *] {
  if { [get_full_name $port] in {clk hclk} } {
    continue
  }
  set clock [expr { [get_full_name $port] in $bus ? "hclk" : "clk" }]
  if { [get_property $port direction] eq "input" } {
    set_input_delay -clock $clock 0 $port
  } else {
    set_output_delay -clock $clock 0 $port
  }
}

# one line a port: name, direction, clock, setup slack, hold slack (ps)
report_checks -path_delay max -digits 1 -format end
set file [open $::env(HANDOFF_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in {clk hclk} } {
    continue
  }
  set clock [expr { $name in $bus ? "hclk" : "clk" }]
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend values [expr { [string is double -strict $slack] && abs($slack) < 1e20 ? [format %.1f $slack] : "none" }]
  }
  # An unused port reads a slack of exactly 0 in both checks, so it is asked
  # for a path before the zeros are taken.
  if { $values eq {0.0 0.0} } {
    set through [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
    if { ![llength [find_timing_paths $through $port -path_delay min_max -unconstrained]] } {
      set values {none none}
    }
  }
  puts $file "$name [get_property $port direction] $clock [join $values]"
}
close $file

# Clock arrival at the registers behind each port group, from the worst
# path of each of its bits (flat only)
if { $view eq "flat" && [info exists ::env(HANDOFF_LATENCY_OUT)] } {
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name ni {clk hclk} } {
      dict lappend groups [regsub {\[\d+\]$} $name ""] $port
    }
  }
  set file [open $::env(HANDOFF_LATENCY_OUT) w]
  puts $file "group direction registers earliest_ps latest_ps through_sram"
  dict for {group ports} $groups {
    set input [expr { [get_property [lindex $ports 0] direction] eq "input" }]
    set through [expr { $input ? "-from" : "-to" }]
    set clock_pins {}
    set sram 0
    foreach path_end [find_timing_paths $through $ports -path_delay max -group_path_count [llength $ports] \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set points [get_property $path_end points]
      if { $input } {
        set pin [get_property $path_end endpoint_clock_pin]
      } else {
        set pin [get_property [lindex $points 0] pin]
      }
      if { $pin ne "NULL" && $pin ne "" && ![get_property $pin is_port] } {
        lappend clock_pins $pin
      }
      foreach point $points {
        set point_pin [get_property $point pin]
        if { ![get_property $point_pin is_port]
             && [string match fakeram* [get_property [get_cells -of_objects $point_pin] ref_name]] } {
          set sram 1
        }
      }
    }
    # Arrivals are read once the paths are done with: reading one can run
    # the search again, which frees the paths still to be walked.
    set arrivals {}
    foreach pin $clock_pins {
      lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
    if { [llength $arrivals] } {
      puts $file [format "%s %s %d %.1f %.1f %s" $group [expr { $input ? "input" : "output" }] [expr { [llength $arrivals] / 2 }] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr { $sram ? "yes" : "no" }]]
    } else {
      puts $file "$group [expr { $input ? "input" : "output" }] 0 none none no"
    }
  }
  close $file
}
puts "HANDOFF ARCS $view $corner [llength [get_ports *]] ports written to $::env(HANDOFF_OUT)"
