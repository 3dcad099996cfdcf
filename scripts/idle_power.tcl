# Idle power ratio of eu_regfile at one corner, flat across both levels

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Extraction of a routed level, one level a session (openroad)

if { [info exists ::env(POWER_STEP)] && $::env(POWER_STEP) eq "extract" } {
  set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts]
  set level $::env(POWER_LEVEL)
  set ::env(PNR_REPAIR_VT) {L R SL}
  set ::env(PNR_CORNER) slow
  source $flow_scripts/libs.tcl
  read_db $::env(POWER_INPUT)
  read_sdc $::env(POWER_SDC)
  source $flow_scripts/kit_cuts.tcl
  set_kit_cut_resistances
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  if { ![file exists $::env(POWER_SPEF)] || [file size $::env(POWER_SPEF)] == 0 } {
    fail "no parasitics written for $level"
  }
  puts "EXTRACTED $level"
  exit 0
}

# Power, both levels in one session (sta)

set power_dir $::env(POWER_DIR)
set partitions $::env(POWER_PARTITIONS)
set limit $::env(POWER_LIMIT)
set scope $::env(POWER_SCOPE)
sta::set_thread_count $::env(POWER_THREADS)

set inputs [list $::env(POWER_NETLIST_TOP) $::env(POWER_NETLIST_PARTITION) \
  $::env(POWER_SPEF_TOP) $::env(POWER_SPEF_PARTITION) $::env(POWER_VCD_IDLE) $::env(POWER_VCD_WORKLOAD)]
foreach file $inputs {
  if { ![file exists $file] || [file size $file] == 0 } {
    fail "input $file is missing or empty"
  }
}

# Liberty of the corner as the flow reads it. The limit applies at SS; the
# TT figure is reported beside it. The SRAM has a typical view only.
set corner $::env(POWER_CORNER)
if { $corner ni {SS TT} } {
  fail "unknown corner $corner"
}
set corner_code $corner
source [file join [file dirname [file normalize [info script]]] sta_libs.tcl]

read_verilog $::env(POWER_NETLIST_TOP)
read_verilog $::env(POWER_NETLIST_PARTITION)
if { ![link_design eu_regfile] } {
  fail "eu_regfile does not link"
}

# Every partition must be the linked bank_pair netlist, and every leaf cell
# must have a power view.
foreach name $partitions {
  set inst [sta::find_instance $name]
  if { $inst eq "NULL" || [[$inst cell] name] ne "bank_pair" || [$inst is_leaf] } {
    fail "partition $name is not a linked bank_pair"
  }
}
# Taps and fillers have no Liberty and draw no power of their own.
set black_boxes 0
set physical 0
set srams {}
foreach inst [get_cells -hierarchical *] {
  if { ![$inst is_leaf] } {
    continue
  }
  set cell [$inst liberty_cell]
  if { $cell eq "NULL" } {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst cell] name]] } {
      incr physical
    } else {
      incr black_boxes
    }
  } elseif { [get_name $cell] eq "fakeram7_256x34" } {
    lappend srams $inst
  }
}
if { $black_boxes > 0 } {
  fail "$black_boxes leaf cells have no power view"
}
puts "partitions [llength $partitions], SRAMs [llength $srams], taps, fill and decap $physical"
if { [llength $srams] != 4 * [llength $partitions] } {
  fail "[llength $srams] SRAMs found, expected [expr { 4 * [llength $partitions] }]"
}

# Parasitics
#
# Placement estimates hold no clock nets, so a few percent of drivers are
# left without parasitics there. More than that means a wrong or missing file.
read_spef $::env(POWER_SPEF_TOP)
foreach name $partitions {
  read_spef -path $name $::env(POWER_SPEF_PARTITION)
}
with_output_to_variable annotation {
  report_parasitic_annotation
}
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "no parasitic annotation report"
}
set drivers [llength [get_pins -hierarchical -filter "direction==output" *]]
puts "drivers without parasitics $unannotated of $drivers"
if { $unannotated > 0.05 * $drivers } {
  fail "$unannotated of $drivers drivers without parasitics"
}

read_sdc $::env(POWER_SDC)

# Register names
#
# Synthesis flattens each level and names a flop after its RTL register
# bit with a cell suffix (g_bank[0].u_bank.rd_mask[3]$_DFF_P_). The flops
# have only QN, so their VCD values are inverted on the way in.
set targets {}
set register_outputs {}
set registers 0
foreach inst [all_registers -cells] {
  incr registers
  set name [get_full_name $inst]
  if { ![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> key] } {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set port [get_property $pin lib_pin_name]
    if { $port in {Q QN} } {
      dict lappend targets $key [list [get_full_name $pin] [expr { $port eq "QN" }]]
      lappend register_outputs $pin
    }
  }
}
puts "registers $registers, named after an RTL register [dict size $targets]"

# Clock gates and SRAMs keep their RTL instance paths, so their outputs
# are matched by instance and pin.
set macro_pins 0
foreach inst [concat [get_cells -hierarchical -filter "ref_name=~ICG*"] $srams] {
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set name [get_full_name $pin]
    regsub {/([^/]+)$} $name {.\1} key
    dict lappend targets $key [list $name 0]
    incr macro_pins
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict lappend targets $name [list $name 0]
}
puts "clock gate and SRAM outputs $macro_pins, ports [llength [get_ports *]]"

# RTL VCD to netlist names
#
# The RTL dump names a register bit by its scopes and variable, for example
# u_pair0 g_bank[0] u_bank rd_mask [31:0]. The level's instance comes first
# and the rest is joined with dots, as synthesis does, to find the target.
# A clock gate or SRAM output is its instance path, a dot and the pin.
proc vcd_code {index} {
  set code ""
  while { 1 } {
    append code [format %c [expr { 33 + $index % 94 }]]
    set index [expr { $index / 94 }]
    if { $index == 0 } {
      return $code
    }
  }
}

proc add_bits {key code position} {
  upvar bits bits pins pins
  global targets
  if { ![dict exists $targets $key] } {
    return
  }
  foreach target [dict get $targets $key] {
    lassign $target pin invert
    if { ![dict exists $pins $pin] } {
      dict set pins $pin [expr { [dict size $pins] + 1 }]
      dict lappend bits $code [list $position $pin $invert [dict get $pins $pin]]
    }
  }
}

proc translate {rtl_vcd netlist_vcd} {
  global partitions scope
  set scope_path [split $scope /]
  set depth [llength $scope_path]
  set in [open $rtl_vcd r]
  set stack {}
  set bits {}
  set written {}
  set pins {}
  while { [gets $in line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      \$scope { lappend stack [lindex $words 2] }
      \$upscope { set stack [lrange $stack 0 end-1] }
      \$var {
        if { [lrange $stack 0 $depth-1] ne $scope_path } {
          continue
        }
        lassign $words - - width code reference range
        set below [lrange $stack $depth end]
        set level {}
        if { [lindex $below 0] in $partitions } {
          set level "[lindex $below 0]/"
          set below [lrange $below 1 end]
        }
        set prefix [join [concat $below [list $reference]] .]
        if { [regexp {^\[(-?\d+):(-?\d+)\]$} $range -> left right] } {
          set step [expr { $left >= $right ? 1 : -1 }]
          for { set index $right } { 1 } { incr index $step } {
            add_bits "$level$prefix\[$index\]" $code [expr { abs($index - $right) }]
            if { $index == $left } {
              break
            }
          }
        } elseif { $width == 1 } {
          add_bits "$level$prefix" $code 0
        }
      }
      \$enddefinitions { break }
    }
  }

  # header: one scope a netlist instance, the pin as the variable
  set out [open $netlist_vcd w]
  puts $out "\$timescale 1ps \$end"
  foreach part $scope_path {
    puts $out "\$scope module $part \$end"
  }
  dict for {code list} $bits {
    foreach bit $list {
      lassign $bit - pin - number
      set parts [split $pin /]
      foreach part [lrange $parts 0 end-1] {
        puts $out "\$scope module $part \$end"
      }
      puts $out "\$var wire 1 [vcd_code $number] [lindex $parts end] \$end"
      foreach part [lrange $parts 0 end-1] {
        puts $out "\$upscope \$end"
      }
    }
  }
  foreach part $scope_path {
    puts $out "\$upscope \$end"
  }
  puts $out "\$enddefinitions \$end"

  # value changes, each pin written when its value changes
  set last {}
  set first_time ""
  set time ""
  while { [gets $in line] >= 0 } {
    set head [string index $line 0]
    if { $head eq "#" } {
      set time [string range $line 1 end]
      if { $first_time eq "" } {
        set first_time $time
      }
      puts $out $line
      continue
    }
    if { $head eq "b" } {
      lassign [split $line " "] value code
      set value [string range $value 1 end]
    } elseif { $head in {0 1 x z X Z} } {
      set value $head
      set code [string range $line 1 end]
    } else {
      continue
    }
    if { ![dict exists $bits $code] } {
      continue
    }
    set length [string length $value]
    set fill [expr { [string index $value 0] in {x z X Z} ? [string index $value 0] : 0 }]
    foreach bit [dict get $bits $code] {
      lassign $bit position - invert number
      set char [expr { $position < $length ? [string index $value end-$position] : $fill }]
      if { $invert && $char in {0 1} } {
        set char [expr { 1 - $char }]
      }
      if { ![dict exists $last $number] || [dict get $last $number] ne $char } {
        dict set last $number $char
        puts $out "$char[vcd_code $number]"
      }
    }
  }
  close $in
  close $out
  if { $first_time eq "" } {
    set first_time 0
    set time 0
  }
  return [list [dict size $pins] $first_time $time]
}

# Power of one run
#
# Standard-cell power is the design total less the SRAMs. The SRAMs must
# make up the whole Macro group, so nothing else is dropped with them.
proc parse_power {report label} {
  set groups {}
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] == 0 || [string match -* [lindex $words 0]] || [lindex $words 0] in {Group Power} } {
      continue
    }
    if { [llength $words] == 6 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total} } {
      dict set groups [lindex $words 0] [lrange $words 1 4]
    } elseif { [llength $words] == 3 && [string match *% [lindex $words 0]] } {
      continue
    } else {
      fail "$label: unparsed power report line: $line"
    }
  }
  if { [dict size $groups] != 6 } {
    fail "$label: power report has [dict size $groups] of 6 groups"
  }
  return $groups
}

proc sram_power {label} {
  global srams power_dir
  set file $power_dir/${label}_srams.rpt
  file delete $file
  report_power -instances $srams -digits 6 > $file
  if { ![file exists $file] } {
    fail "$label: no SRAM power report"
  }
  set channel [open $file r]
  set report [read $channel]
  close $channel
  set total 0.0
  set count 0
  foreach line [split $report "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] == 5 && [string is double -strict [lindex $words 3]] } {
      set total [expr { $total + [lindex $words 3] }]
      incr count
    } elseif { [llength $words] == 0 || [string match -* [lindex $words 0]] || [lindex $words 0] in {Internal Power Total} } {
      continue
    } else {
      fail "$label: unparsed SRAM power line: $line"
    }
  }
  if { $count != [llength $srams] } {
    fail "$label: power of $count of [llength $srams] SRAMs reported"
  }
  return $total
}

set period_ps [get_property [get_clocks clk] period]
set results {}
set previous_pins 0
foreach run {idle workload} {
  set rtl_vcd $::env(POWER_VCD_[string toupper $run])
  set netlist_vcd $power_dir/${run}_netlist.vcd
  lassign [translate $rtl_vcd $netlist_vcd] pins start end
  set window_ns [expr { ($end - $start) / 1000.0 }]
  puts "$run: [file tail $rtl_vcd] from [expr { $start / 1000.0 }] ns for $window_ns ns, $pins netlist pins matched"
  read_vcd -scope $scope $netlist_vcd

  # annotation
  with_output_to_variable annotation {
    report_activity_annotation
  }
  set annotated [expr { [regexp {vcd\s+(\d+)} $annotation -> count] ? $count : 0 }]
  set register_annotated 0
  foreach pin $register_outputs {
    if { [lindex [get_property $pin activity] 2] eq "vcd" } {
      incr register_annotated
    }
  }
  puts "$run: $annotated pins annotated, $register_annotated of $registers register outputs"
  if { $register_annotated < 0.5 * $registers } {
    fail "$run: VCD annotates $register_annotated of $registers register outputs"
  }
  if { $annotated != $pins || $pins < $previous_pins } {
    fail "$run: $annotated pins annotated for $pins matched, an earlier VCD is still in effect"
  }
  set previous_pins $pins
  if { abs($window_ns * 1000.0 / ($period_ps * $::env(POWER_EDGES)) - 1.0) > 0.001 } {
    fail "$run: window of $window_ns ns is not $::env(POWER_EDGES) periods of clk"
  }

  # clock pins behind the clock gates, by activity origin
  set origins {}
  set rates {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~ICG*"] -filter "lib_pin_name==GCLK"] {
    lassign [get_property $pin activity] rate - origin
    dict incr origins $origin
    lappend rates [expr { $rate * $period_ps * 1e-12 / 2.0 }]
  }
  puts "$run: clock gate outputs by origin $origins, mean rate [format %.3f [expr { [tcl::mathop::+ {*}$rates] / max(1, [llength $rates]) }]] of clk"

  # power
  with_output_to_variable report {
    report_power -digits 6
  }
  puts $report
  set groups [parse_power $report $run]
  set sram [sram_power $run]
  set macro [lindex [dict get $groups Macro] 3]
  set total [lindex [dict get $groups Total] 3]
  if { abs($macro - $sram) > 1e-3 * $total } {
    fail "$run: Macro group [format %.4g $macro] W but the SRAMs [format %.4g $sram] W"
  }
  set cells [expr { ($total - $sram) * 1000.0 }]
  puts [format "%s: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), SRAMs %.3f mW left out" $run $cells \
    {*}[lmap column {0 1 2} { expr { ([lindex [dict get $groups Total] $column] - [lindex [dict get $groups Macro] $column]) * 1000.0 } }] \
    [expr { $sram * 1000.0 }]]
  dict set results $run $cells
  dict set results ${run}_window $window_ns
}

if { abs([dict get $results idle_window] - [dict get $results workload_window]) > 0.01 * [dict get $results workload_window] } {
  fail "windows differ: idle [dict get $results idle_window] ns, workload [dict get $results workload_window] ns"
}
set ratio [expr { 100.0 * [dict get $results idle] / [dict get $results workload] }]
puts [format "IDLE POWER corner %s idle %.3f mW workload %.3f mW ratio %.1f%% limit %s" \
  $corner [dict get $results idle] [dict get $results workload] $ratio \
  [expr { $limit eq "none" ? "none, reported only" : "$limit%" }]]
if { $limit ne "none" && $ratio > $limit } {
  fail [format "idle power is %.1f%% of the workload's, limit %s%%" $ratio $limit]
}
puts "PASS"
