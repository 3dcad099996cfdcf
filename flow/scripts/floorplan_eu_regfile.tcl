# eu_regfile floorplan: partition row, strip, pins, taps and scan swap

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set scripts_dir [file dirname [info script]]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x34.lef
read_lef $::env(PNR_BLOCK_LEF)
source $scripts_dir/libs.tcl

read_verilog $::env(PNR_NETLIST)
link_design eu_regfile
source $scripts_dir/dont_use.tcl
read_sdc $::env(PNR_SDC)

# Outline
#
# Eight partitions stand in one row on the south margin, with the strip above
# them along the north edge. Every size is a multiple of the 0.432 by 4.32 um
# grid that keeps the partitions' pins and rows on the top's tracks.
set pair_master [[ord::get_db] findMaster bank_pair]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pair_width [expr { double([$pair_master getWidth]) / $dbu }]
set pair_height [expr { double([$pair_master getHeight]) / $dbu }]
set channel $::env(PNR_CHANNEL)
set strip $::env(PNR_STRIP)
set south_margin $::env(PNR_SOUTH_MARGIN)
set side_margin $::env(PNR_SIDE_MARGIN)

set die_width [expr { 2 * $side_margin + 8 * $pair_width + 7 * $channel }]
set die_height [expr { $south_margin + $pair_height + $strip }]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M4-$::env(PNR_TOP_LAYER)
set block [ord::get_db_block]

# Partitions in lane order, u_pair0 at the west
for {set pair 0} {$pair < 8} {incr pair} {
  set x($pair) [expr { $side_margin + $pair * ($pair_width + $channel) }]
  place_macro -macro_name u_pair$pair -location [list $x($pair) $south_margin] -orientation R0 -exact
}

# Taps, with rows cut 1.08 um around each partition
set tap_tag [expr { "R" in $vt_tags ? "R" : [lindex $vt_tags 0] }]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tap_tag \
  -endcap_master TAPCELL_ASAP7_75t_$tap_tag \
  -halo_width_x 1.08 -halo_width_y 1.08

# Pins
#
# Each lane's operand and writeback data sit under its own partition, in the
# partition's own order, so the port buffers in the south margin line up with
# the partition pins above them. The shared operand and writeback controls
# take the middle channel. Issue enters at the west end of the strip and AHB
# at the east end, clk at the middle of the north edge with the scan ports.
source $scripts_dir/pin_rows.tcl

for {set lane 0} {$lane < 16} {incr lane} {
  set ports [list wb_lane_en\[$lane\]]
  for {set bit [expr { 32 * $lane }]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend ports opnd_data0\[$bit\] opnd_data1\[$bit\] opnd_data2\[$bit\] wb_data\[$bit\]
  }
  set pair [expr { $lane / 2 }]
  set from [expr { $x($pair) + ($lane % 2) * $pair_width / 2 + 0.5 }]
  set to [expr { $x($pair) + ($lane % 2 + 1) * $pair_width / 2 - 0.5 }]
  place_pin_row $ports south [list [list M5 $from $to] [list M3 $from $to]]
}
set middle [expr { $x(4) - $channel }]
place_pin_row {opnd_valid opnd_ready wb_valid wb_ready wb_thread[0] wb_thread[1] wb_thread[2]
  wb_reg[0] wb_reg[1] wb_reg[2] wb_reg[3] wb_reg[4] wb_reg[5]} south \
  [list [list M5 [expr { $middle + 0.5 }] [expr { $x(4) - 0.5 }]]]

set strip_bottom [expr { $south_margin + $pair_height + 1.0 }]
set strip_top [expr { $die_height - 1.0 }]
set strip_spans [list [list M4 $strip_bottom $strip_top] [list M6 $strip_bottom $strip_top]]
set issue [lsort -dictionary [lmap port [$block getBTerms] {
  expr { [string match issue_* [$port getName]] ? [$port getName] : [continue] }
}]]
place_pin_row $issue west $strip_spans
set bus [lsort -dictionary [lmap port [$block getBTerms] {
  expr { [regexp {^h|^parity_error$} [$port getName]] ? [$port getName] : [continue] }
}]]
place_pin_row $bus east $strip_spans

set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend scan_in scan_in\[$chain\]
  lappend scan_out scan_out\[$chain\]
}
set north [concat $scan_in scan_en test_mode rst_n clk $scan_out]
set centre [expr { $die_width / 2 }]
place_pin_row $north north [list [list M5 [expr { $centre - 10 }] [expr { $centre + 10 }]]]

# Scan
source $scripts_dir/scan_swap.tcl

# Registers held in place
#
# Some registers of the top are placed here by name and held FIRM through
# global and detailed placement. Each row of the strip is listed by height,
# with the spans that taps and endcaps already take; a register goes at the
# first free place at or east of the x asked for, a gap of two sites after
# the one before it.
set strip_rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if { [lindex $origin 1] >= round(($south_margin + $pair_height + 1.08) * $dbu) } {
    lappend strip_rows [list [lindex $origin 1] [lindex $origin 0] $row]
  }
}
set strip_rows [lsort -integer -index 0 [lsort -integer -index 1 $strip_rows]]
set occupied [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex $strip_rows 0 2] getSite] getWidth]

# the strip's rows at height index $index (0 is the lowest), as {y row} pairs
proc strip_row_at { index } {
  set heights [lsort -unique -integer [lmap entry $::strip_rows { lindex $entry 0 }]]
  if { $index >= [llength $heights] } {
    error "held registers: the strip has [llength $heights] rows, not [expr { $index + 1 }]"
  }
  set y [lindex $heights $index]
  return [lmap entry $::strip_rows { expr { [lindex $entry 0] == $y ? [list $y [lindex $entry 2]] : [continue] } }]
}

# Places the registers named in $names from x = $x_um um eastwards in the
# strip row at height index $index, and returns the x after the last.
proc place_held { names index x_um what } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { round($x_um * $dbu) }]
  set gap [expr { 2 * $::site_width }]
  set rows [strip_row_at $index]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "$what: no register $name"
    }
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach entry $rows {
      lassign $entry y row
      set row_box [$row getBBox]
      set row_x [$row_box xMin]
      if { $x + $width > [$row_box xMax] } {
        continue
      }
      set x [expr { $row_x + (max(0, $x - $row_x) / $::site_width) * $::site_width }]
      set spans [expr { [dict exists $::occupied $y] ? [dict get $::occupied $y] : {} }]
      set clear 0
      while { !$clear } {
        set clear 1
        foreach span $spans {
          lassign $span from to
          if { $x < $to && $x + $width > $from } {
            set x [expr { $row_x + (($to - $row_x + $::site_width - 1) / $::site_width) * $::site_width }]
            set clear 0
          }
        }
      }
      if { $x + $width > [$row_box xMax] } {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend ::occupied $y [list $x [expr { $x + $width }]]
      set x [expr { $x + $width + $gap }]
      set placed 1
      break
    }
    if { !$placed } {
      error "$what: no room for $name in strip row $index from x = $x_um um"
    }
  }
  return [expr { double($x) / $dbu }]
}

# Lane words
#
# The pickers' 160 lane word registers take the sums formed on the issue pins
# at the west edge and drive every bank's lane select along the strip. Left to
# the placer they stood at x = 72 to 125 um, so that both the pin sums and the
# lane bus crossed the strip over u_pair1 and u_pair2, and global route
# overflowed there (runs/gather_rate.rst). They are placed in a column at
# x = PNR_LANE_WORD_X um, each lane's ten bits in one row and the sixteen
# lanes spread over the strip's height, so that only the lane bus leaves the
# west end.
if { [info exists ::env(PNR_LANE_WORD_X)] } {
  set row_count [llength [lsort -unique -integer [lmap entry $strip_rows { lindex $entry 0 }]]]
  if { $row_count < 32 } {
    error "lane words: only $row_count rows in the strip"
  }
  set placed 0
  for {set lane 0} {$lane < 16} {incr lane} {
    set names {}
    for {set bit 0} {$bit < 10} {incr bit} {
      # Synthesis names the 160 bits in two halves of 80, and the netlist's
      # names keep the escaped brackets.
      set word_bit [expr { 10 * $lane + $bit }]
      lappend names [format {u_pickers.lane_word\[%d\]\[%d\]$_DFF_P_} [expr { $word_bit / 80 }] [expr { $word_bit % 80 }]]
    }
    place_held $names [expr { ($row_count / 16) * $lane + ($row_count / 16) / 2 }] $::env(PNR_LANE_WORD_X) "lane words"
    incr placed [llength $names]
  }
  utl::report "Lane words: $placed registers placed FIRM from x = $::env(PNR_LANE_WORD_X) um"
}

# Request registers
#
# Each bank's request (req_valid, req_sram, req_row and req_mask, 26
# registers) enters its partition at the pins that the partition's abstract
# gathers 28.8 to 32.6 um from its west edge, with a budget of 0.30 ns after
# the clock (Design review R5-4). Left to the placer, which drew them to the
# picker logic beside the lane-word column, the far banks' requests crossed
# up to 400 um of strip from their registers, and sign-off at 1ceb0fb read
# -113.8 ps on them with up to 776 ps of slew at the partition pins
# (runs/gather_rate.rst). Here each pair's 52 request registers stand over
# the pin cluster, in strip rows PNR_REQUEST_ROWS (13 a row, centred on it),
# so that only the picker logic's full-cycle paths cross the strip. In rows
# 1 to 7 they took the routing over the partitions' north edge, where every
# pin's wire drops in, and global route left 53 overflowing cells there; in
# rows 10 to 16, 2 um higher, it left 10 (runs/closure_trial.rst). The
# request tags (six registers that synthesis shares among all banks) stay
# with the placer.
if { [info exists ::env(PNR_REQUEST_ROWS)] } {
  set request_rows $::env(PNR_REQUEST_ROWS)
  set placed 0
  set per_row 13
  for {set pair 0} {$pair < 8} {incr pair} {
    set names {}
    foreach bank [list [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]] {
      foreach {field width} {req_valid 1 req_sram 1 req_row 8 req_mask 16} {
        for {set bit 0} {$bit < $width} {incr bit} {
          lappend names [format {u_pickers.%s\[%d\]$_SDFF_PN0_} $field [expr { $bank * $width + $bit }]]
        }
      }
    }
    set rows_needed [expr { ([llength $names] + $per_row - 1) / $per_row }]
    if { [llength $request_rows] < $rows_needed } {
      error "request registers: PNR_REQUEST_ROWS names [llength $request_rows] rows, $rows_needed needed"
    }
    set first [$block findInst [lindex $names 0]]
    if { $first == "NULL" } {
      error "request registers: no register [lindex $names 0]"
    }
    set span [expr { $per_row * ([[$first getMaster] getWidth] + 2 * $site_width) / double($dbu) }]
    set from [expr { $x($pair) + 30.7 - $span / 2 }]
    for {set row 0} {$row < $rows_needed} {incr row} {
      place_held [lrange $names [expr { $row * $per_row }] [expr { ($row + 1) * $per_row - 1 }]] \
        [lindex $request_rows $row] $from "request registers"
    }
    incr placed [llength $names]
  }
  utl::report "Request registers: $placed placed FIRM over their partitions"
}

# Return-bus drivers
#
# The partition's outputs onto the return bus (rd_valid, rd_tag, rd_mask,
# rd_data) and its coll_head_done leave through weak drivers: its timing
# view gives rd_data 386 ps from the clock pin at 1.4 fF and 2.5 ps more for
# each further fF, and the partition was built against a load of 5 fF on
# every output (its constraints, "port electrical"). The top loaded them
# with its whole strip net instead: in the trial of this change on the
# flow without it, u_pair1/rd_data[54] drove 32.5 fF (its own partition's
# ret_data pin, 6.1 fF, and the wire to two strip buffers) and left the
# partition 450 ps after its clock pin with a 136 ps edge, on the worst
# return-bus path at global route. Each such output gets a BUFx8 (0.8 fF
# at its input) of its own, held FIRM in the strip rows just above the
# partition's output pins (PNR_RETURN_ROWS), in the pins' order, and that
# buffer drives every load the pin drove. The repair then builds the strip
# net from the buffer. The buffers are marked don't-touch: held FIRM, a
# buffer that the tree stage's repair had resized to BUFx12f overlapped its
# neighbour, and detailed placement stopped (DPL-0033).
proc insert_driver_buffer { iterm name } {
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if { $load != $iterm } {
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  if { [llength [$net getBTerms]] || ![llength $loads] } {
    error "return-bus drivers: [$net getName] has [llength $loads] instance loads and [llength [$net getBTerms]] ports"
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $loads \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 2.0 }]] -buffer_name $name -net_name ${name}_net
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"] 0]
  return [get_full_name [get_cells -of_objects $driver]]
}
if { [info exists ::env(PNR_RETURN_ROWS)] } {
  set return_rows $::env(PNR_RETURN_ROWS)
  set per_row 14
  set buffered 0
  for {set pair 0} {$pair < 8} {incr pair} {
    set partition [$block findInst u_pair$pair]
    set outputs {}
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(rd_(valid|tag|mask|data)\[[0-9]+\]|coll_head_done)$} $pin] && [$iterm getNet] != "NULL" } {
        lappend outputs [list [lindex [$iterm getAvgXY] 1] $iterm]
      }
    }
    set names {}
    foreach entry [lsort -integer -index 0 $outputs] {
      set name [insert_driver_buffer [lindex $entry 1] retbuf_${pair}]
      [$block findInst $name] setDoNotTouch 1
      lappend names $name
    }
    set rows_needed [expr { ([llength $names] + $per_row - 1) / $per_row }]
    if { [llength $return_rows] < $rows_needed } {
      error "return-bus drivers: PNR_RETURN_ROWS names [llength $return_rows] rows, $rows_needed needed"
    }
    set width [[[$block findInst [lindex $names 0]] getMaster] getWidth]
    set span [expr { $per_row * ($width + 2 * $site_width) / double($dbu) }]
    set xs [lmap entry $outputs { lindex $entry 0 }]
    set centre [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu }]
    for {set row 0} {$row < $rows_needed} {incr row} {
      place_held [lrange $names [expr { $row * $per_row }] [expr { ($row + 1) * $per_row - 1 }]] \
        [lindex $return_rows $row] [expr { $centre - $span / 2 }] "return-bus drivers"
    }
    incr buffered [llength $names]
  }
  utl::report "Return-bus drivers: $buffered BUFx8 placed FIRM over their partitions' output pins"
}

# Parity log registers
#
# The parity reports are registered as they arrive (perr_valid_q and its
# row and SRAM fields, placed by the placer near their partitions), and the
# lowest reporting bank and the count are registered a cycle later in
# perr_first_q and perr_number_q. Left to the placer, those 18 registers
# stood towards the AHB end of the strip, and the select from u_pair0's
# reports crossed most of the row in one cycle: sign-off at ba5d8ff read 8 of
# the top's setup misses on perr_first_q (runs/closure_run.rst). Held over
# the middle of the row, in the strip's middle row, no report register is
# more than half the row away.
if { [info exists ::env(PNR_PARITY_ROW)] } {
  set names {}
  for {set bit 0} {$bit < 13} {incr bit} {
    lappend names [format {u_core_ctrl.perr_first_q\[%d\]$_SDFF_PN0_} $bit]
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend names [format {u_core_ctrl.perr_number_q\[%d\]$_SDFF_PN0_} $bit]
  }
  set first [$block findInst [lindex $names 0]]
  if { $first == "NULL" } {
    error "parity log registers: no register [lindex $names 0]"
  }
  set span [expr { 9 * ([[$first getMaster] getWidth] + 2 * $site_width) / double($dbu) }]
  set from [expr { $die_width / 2 - $span / 2 }]
  place_held [lrange $names 0 8] $::env(PNR_PARITY_ROW) $from "parity log registers"
  place_held [lrange $names 9 end] [expr { $::env(PNR_PARITY_ROW) + 1 }] $from "parity log registers"
  utl::report "Parity log registers: [llength $names] placed FIRM over the middle of the row"
}

write_db $::env(PNR_OUTPUT)
