# Floorplan and scan check of a placed level (openroad -exit, LEVEL and PNR_INPUT set)

read_db $::env(PNR_INPUT)
set level $::env(LEVEL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set failures 0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]
}

# The net's source port through buffers, or "" if logic drives it
proc source_port { net } {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Targets of each level
set limits_file signoff/$level.limits.toml
set file [open $limits_file r]
set limits [read $file]
close $file
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set sides [dict get {
  bank_pair {
    south {^(opnd_data[012]|wb_data|wb_lane_en|wb_thread|wb_reg)\[|^(wb_valid|opnd_ready)$}
    north {^(clk|rst_n|test_mode|req_|rd_|ret_|coll_|perr_|wb_inject|wb_sweep|wb_room|wb_empty|wb_urgent)}
    any {^scan_}
  }
  eu_regfile {
    south {^(opnd_|wb_)}
    west {^issue_}
    east {^(h|parity_error$)}
    north {^(clk|rst_n|scan_|test_mode)}
  }
} $level]
set chain_ports [dict get {
  bank_pair {0 1}
  eu_regfile {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
} $level]

# Routing layers
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr { $max_layer == $top_layer }] "routing layers end at $max_layer (limit $top_layer)"
foreach supply {VDD VSS} {
  set port [$block findBTerm $supply]
  set layers {}
  if { $port != "NULL" } {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr { $layers == [list $top_supply_layer] }] "$supply pins on $layers (expected $top_supply_layer)"
}

# Macros, their orientation and keep-out
set die [$block getDieArea]
set die_centre_x [um [expr { ([$die xMin] + [$die xMax]) / 2.0 }]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_halo 1.0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { [[$macro getMaster] getName] == "fakeram7_256x34" } {
    set pin_x {}
    foreach iterm [$macro getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set pin_box [$iterm getBBox]
        lappend pin_x [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]]
      }
    }
    set pins_at [expr { [tcl::mathfunc::max {*}$pin_x] }]
    set centre [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]
    set facing_in [expr { ($pins_at - $centre) * ($die_centre_x - $centre) > 0 }]
    result $facing_in "$name pins face the inside ([$macro getOrient])"
  } else {
    result [expr { [$macro getOrient] == "R0" }] "$name stands in R0 ([$macro getOrient])"
  }
  set left [expr { [$box xMin] - $macro_halo * $dbu }]
  set right [expr { [$box xMax] + $macro_halo * $dbu }]
  set bottom [expr { [$box yMin] - $macro_halo * $dbu }]
  set top [expr { [$box yMax] + $macro_halo * $dbu }]
  set intruders {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top } {
      lappend intruders [$cell getName]
    }
  }
  result [expr { [llength $intruders] == 0 }] "no cell within $macro_halo um of $name ([lrange $intruders 0 2])"
}

# Utilization, without taps and fill
set area_unit [expr { $dbu * $dbu }]
set cell_area 0.0
foreach cell $cells {
  if { ![$cell isPhysicalOnly] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$cell getMaster] getName]] } {
    set master [$cell getMaster]
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $area_unit }]
  }
}
set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / $area_unit }]
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / $area_unit }]
if { $level == "bank_pair" } {
  set utilization [expr { ($cell_area + $macro_area) / $core_area }]
  result [expr { $utilization <= $::env(PNR_MAX_UTILIZATION) }] \
    [format "utilization %.3f (at most %s)" $utilization $::env(PNR_MAX_UTILIZATION)]
} else {
  # Flat: the top's cells, every partition's cells and all SRAMs over the core
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(PNR_PARTITION_DB)
  set partition_area 0.0
  foreach inst [[[$partition_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { ![$inst isPhysicalOnly] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      set partition_area [expr { $partition_area + [$master getWidth] * [$master getHeight] / $area_unit }]
    }
  }
  set flat [expr { ($cell_area + [llength $macros] * $partition_area) / $core_area }]
  set aspect [expr { double([$core dx]) / [$core dy] }]
  result [expr { $flat >= 0.49 && $flat <= 0.55 }] [format "flat utilization %.3f (52%% planned)" $flat]
  result [expr { $aspect >= 2.6 && $aspect <= 2.8 }] [format "aspect ratio %.2f (2.7 planned)" $aspect]

  # one row of partitions in lane order, channels of 12 um at most
  set pairs [lsort -dictionary [lmap macro $macros {$macro getName}]]
  set previous_right ""
  foreach name $pairs {
    set box [[$block findInst $name] getBBox]
    if { $previous_right != "" } {
      set channel [um [expr { [$box xMin] - $previous_right }]]
      result [expr { $channel > 0 && $channel <= 12.0 }] [format "channel west of %s %.2f um" $name $channel]
    }
    set previous_right [$box xMax]
  }
}

# Pin sides
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set expected ""
  dict for {side pattern} $sides {
    if { [regexp $pattern $name] } {
      set expected $side
      break
    }
  }
  set pin_box [$port getBBox]
  set edges [list west [expr { [$pin_box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$pin_box xMax] }] \
    south [expr { [$pin_box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$pin_box yMax] }]]
  set actual [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  set port_x($name) [um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]]
  if { $expected == "" || ($expected != "any" && $expected != $actual) } {
    lappend misplaced "$name on $actual, expected [expr { $expected == {} ? {no side} : $expected }]"
  }
}
result [expr { [llength $misplaced] == 0 }] "every port on its side ([lrange $misplaced 0 4])"

# Lane order: all of a lane's data pins west of the next lane's
set lanes [expr { $level == "bank_pair" ? 2 : 16 }]
set out_of_order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set xs {}
  foreach bus {opnd_data0 opnd_data1 opnd_data2 wb_data} {
    for {set bit [expr { 32 * $lane }]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend xs $port_x(${bus}\[$bit\])
    }
  }
  lappend xs $port_x(wb_lane_en\[$lane\])
  set lane_min($lane) [tcl::mathfunc::min {*}$xs]
  set lane_max($lane) [tcl::mathfunc::max {*}$xs]
  if { $lane > 0 && $lane_min($lane) <= $lane_max([expr { $lane - 1 }]) } {
    lappend out_of_order $lane
  }
  if { $level == "eu_regfile" } {
    set pair_box [[$block findInst u_pair[expr { $lane / 2 }]] getBBox]
    if { $lane_min($lane) < [um [$pair_box xMin]] || $lane_max($lane) > [um [$pair_box xMax]] } {
      lappend out_of_order "$lane not under u_pair[expr { $lane / 2 }]"
    }
  }
}
result [expr { [llength $out_of_order] == 0 }] "operand and writeback pins in lane order ($out_of_order)"

# Scan
proc clock_port { net } {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan pins reached from a net through buffers
proc scan_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend sinks {*}[scan_sinks $output]
      }
    } elseif { [string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] == "A" } {
      # the chain's tail reaches scan_out through an AND with scan_en
      set output [[$inst findITerm Y] getNet]
      if { [source_port [[$inst findITerm B] getNet]] != "scan_en" } {
        lappend sinks "ungated:[$inst getName]"
      } elseif { $output != "NULL" } {
        lappend sinks {*}[scan_sinks $output]
      }
    } elseif { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] in {SI scan_in[0] scan_in[1]} } {
      lappend sinks $iterm
    }
  }
  foreach port [$net getBTerms] {
    if { [string match scan_out* [$port getName]] } {
      lappend sinks $port
    }
  }
  return $sinks
}

set plain {}
set scan_flops {}
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if { [regexp {^DFF|^DHL|^DLL} $master_name] } {
    lappend plain [$cell getName]
  } elseif { [string match SDFH* $master_name] } {
    lappend scan_flops $cell
  }
}
result [expr { [llength $plain] == 0 }] "no flop without scan ([llength $plain]: [lrange $plain 0 2])"

set chained 0
foreach index $chain_ports {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set domains {}
  set length 0
  set last ""
  set broken ""
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      set broken "[llength $sinks] scan loads on [$net getName]"
      break
    }
    set sink [lindex $sinks 0]
    if { [string match ungated:* $sink] } {
      set broken "[string range $sink 8 end] is not gated by scan_en"
      break
    }
    if { [string match *dbBTerm* $sink] } {
      if { [$sink getName] != "scan_out\[$index\]" } {
        set broken "ends at [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend domains [clock_port [[$inst findITerm clk] getNet]]
      set net [[$inst findITerm [string map {scan_in scan_out} [[$sink getMTerm] getName]]] getNet]
    } else {
      lappend domains [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm QN] getNet]
      set se_source [[$inst findITerm SE] getNet]
      while { $se_source != "NULL" && [llength [$se_source getBTerms]] == 0 } {
        set driver [driver_of $se_source]
        if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
          set se_source NULL
          break
        }
        set se_source [[[$driver getInst] findITerm A] getNet]
      }
      if { $se_source == "NULL" || [[lindex [$se_source getBTerms] 0] getName] != "scan_en" } {
        set broken "SE of [$inst getName] is not on scan_en"
        break
      }
      incr chained
    }
    set last [$inst getName]
    incr length
    if { $net == "NULL" || $length > 100000 } {
      set broken "open after [$inst getName]"
      break
    }
  }
  set domains [lsort -unique $domains]
  # scan_out is held at zero in functional mode: a chain that ends in this
  # level reaches it through an AND with scan_en
  if { $broken == "" && $last != "" && ![[[$block findInst $last] getMaster] isBlock] } {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set driver [driver_of $net]
    while { $driver != "NULL" && [is_buffer [$driver getInst]] } {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if { $driver == "NULL" || ![string match scan_out_gate_* [[$driver getInst] getName]] } {
      set broken "scan_out\[$index\] not driven through the scan_en gate"
    }
  }
  result [expr { $broken == "" && $length > 0 }] "scan chain $index from scan_in to scan_out, $length elements $broken"
  result [expr { [llength $domains] == 1 && [lindex $domains 0] != "" }] "scan chain $index in one clock domain ($domains)"
  result [expr { ![regexp -nocase {(^|[./])u_[^./]*sync} $last] }] "scan chain $index does not end on a synchronizer ($last)"
}
result [expr { $chained == [llength $scan_flops] }] "every scan flop on a chain ($chained of [llength $scan_flops])"

if { $failures } {
  puts "CHECK FLOORPLAN FAIL: $failures"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
