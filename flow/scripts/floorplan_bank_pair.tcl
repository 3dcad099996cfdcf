# bank_pair floorplan: outline, SRAM stacks, pins, taps and scan swap

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set scripts_dir [file dirname [info script]]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x34.lef
source $scripts_dir/libs.tcl

read_verilog $::env(PNR_NETLIST)
link_design bank_pair
source $scripts_dir/dont_use.tcl
read_sdc $::env(PNR_SDC)

# Outline
#
# The die is a whole number of 0.432 um columns (a multiple of the site, M3
# and M5 pitches) and 0.27 um rows, so every copy placed on a 0.432 by 4.32 um
# grid in the top keeps its pins and rows on the top's tracks.
set die_width $::env(PNR_DIE_WIDTH)
set die_height $::env(PNR_DIE_HEIGHT)
set core_margin_x 0.432
set core_margin_y 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr { $die_width - $core_margin_x }] [expr { $die_height - $core_margin_y }]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M4-$::env(PNR_TOP_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# SRAM stacks
#
# Bank 0 stands against the west edge and bank 1 against the east edge, two
# SRAMs each, with the bank logic between them. The stacks go to the south end
# (PNR_SRAM_END), so that the slots sit right under the return-bus pins and
# only operand and writeback data cross the stacks. At the north end the
# return bus crossed them and M3 ran out. The fakeram pins are on its west
# edge, so the west stack is mirrored to face them inward.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] == "fakeram7_256x34" ? [$inst getName] : [continue] }
}]]
if { [llength $srams] != 4 } {
  error "expected 4 fakeram7_256x34, found [llength $srams]"
}
set sram_width 8.93
set sram_height 42.0
set stack_gap 0.96
set end_gap 1.92

set core_bottom [expr { double([$core yMin]) / $dbu }]
foreach sram $srams slot {0 1 0 1} side {west west east east} {
  if { $::env(PNR_SRAM_END) == "north" } {
    set y [expr { $core_top - $end_gap - ($slot + 1) * $sram_height - $slot * $stack_gap }]
  } else {
    set y [expr { $core_bottom + $end_gap + $slot * ($sram_height + $stack_gap) }]
  }
  set y [expr { floor($y / 0.048) * 0.048 }]
  if { $side == "west" } {
    place_macro -macro_name $sram -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $sram -location [list [expr { $core_right - $sram_width }] $y] -orientation R0
  }
}

# Keep-out and taps
#
# Rows are cut 1.08 um around each SRAM, which leaves room for the M4 pin
# escapes on the inner edge and keeps cells off the stack gap.
set sram_halo 1.08
set tap_tag [expr { "R" in $vt_tags ? "R" : [lindex $vt_tags 0] }]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tap_tag \
  -endcap_master TAPCELL_ASAP7_75t_$tap_tag \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
#
# Operand and writeback data leave through the south edge under their own
# lane, bit-sliced (opnd_data0..2 then wb_data for each bit), with the shared
# writeback fields between the two lanes. Everything from and to the strip
# enters through the north edge, the return bus by bank on both sides and the
# bank and collector controls in the middle with clk at the centre.
source $scripts_dir/pin_rows.tcl

foreach lane {0 1} {
  set lane_pins [list wb_lane_en\[$lane\]]
  for {set bit [expr { 32 * $lane }]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend lane_pins opnd_data0\[$bit\] opnd_data1\[$bit\] opnd_data2\[$bit\] wb_data\[$bit\]
  }
  set south_lane($lane) $lane_pins
}
set shared_south [lsort -dictionary [lmap port [$block getBTerms] {
  set name [$port getName]
  expr { [regexp {^(wb_valid|wb_thread|wb_reg|opnd_ready)} $name] ? $name : [continue] }
}]]
set south [concat $south_lane(0) $shared_south $south_lane(1)]

set return_bus {}
for {set bank 0} {$bank < 16} {incr bank} {
  set group [list ret_valid\[$bank\]]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend group ret_tag\[[expr { 6 * $bank + $bit }]\]
  }
  lappend group ret_mask\[[expr { 2 * $bank }]\] ret_mask\[[expr { 2 * $bank + 1 }]\]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend group ret_data\[[expr { 32 * $bank + $bit }]\]
  }
  lappend return_bus {*}$group
}
set placed [concat $south $return_bus]
set middle {}
foreach port [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
  if { $port ni $placed && $port != "clk" } {
    lappend middle $port
  }
}
set half [expr { [llength $middle] / 2 }]
set half_bus [expr { [llength $return_bus] / 2 }]
set north [concat [lrange $return_bus 0 [expr { $half_bus - 1 }]] [lrange $middle 0 [expr { $half - 1 }]] clk \
  [lrange $middle $half end] [lrange $return_bus $half_bus end]]

# On the edge next to the SRAM stacks only M5 reaches a pin over them, since
# M1 to M4 are blocked there.
set inner_left [expr { $core_left + $sram_width + $sram_halo }]
set inner_right [expr { $core_right - $sram_width - $sram_halo }]
set open_spans [list [list M5 $core_left $core_right] [list M3 $core_left $core_right]]
set sram_spans [list [list M5 $core_left $core_right] [list M3 $inner_left $inner_right]]
if { $::env(PNR_SRAM_END) == "north" } {
  place_pin_row $north north $sram_spans
  place_pin_row $south south $open_spans
} else {
  place_pin_row $north north $open_spans
  place_pin_row $south south $sram_spans
}

# Scan, then the output registers in SLVT
source $scripts_dir/scan_swap.tcl
source $scripts_dir/port_registers.tcl

write_db $::env(PNR_OUTPUT)
