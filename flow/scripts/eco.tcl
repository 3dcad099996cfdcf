# ECO on the routed database
#
# Slew, load, hold and setup are repaired on the extracted wires of the routed
# layout, at the slow and the fast corner (PNR_CORNERS), and only the nets
# that the repair touched are routed again. Cells that were there before stay
# where they are: they are locked around the detailed placement, so that only
# new and resized cells move. A net counts as touched when its pins, or the
# place or cell of any instance on it, differ from before the repair; it
# loses its wires and is routed globally again, and the detailed router then
# routes it beside the wires that every other net keeps.
#
# The extracted wires come from a session of their own (extract.tcl), since
# extraction drops the router's patches from the database. Two routes of the
# touched nets after an extraction in this session met 754,159 markers at
# the top (second pass) and 962,359 on bank_pair (release 1.0's routed
# database) in their first round, with pins left unconnected.

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/dont_use.tcl
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl
set block [ord::get_db_block]

# Supply pins of don't-touch cells
#
# global_connect leaves the supply pins of a don't-touch cell alone, so the
# top's return-bus drivers (floorplan_eu_regfile.tcl), marked don't-touch
# before the grid stage, reached sign-off with 1,776 supply pins on no net,
# and sign-off's grid and IR checks failed on them (run of 10fe881,
# runs/setup_recovery.rst). The cells stand on the rails, so only the
# netlist lacked the join. Each such cell is released for the join and
# marked again.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
set unjoined 0
foreach inst $held {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unjoined
    }
  }
}
if { $unjoined } {
  error "ECO: $unjoined supply pins of don't-touch cells still on no net"
}
utl::report "ECO: supply pins of [llength $held] don't-touch cells joined"

# Extracted wires, from a session of their own (extract.tcl says why), read
# for each corner.
proc read_extracted { corners } {
  foreach corner_name $corners {
    if { [llength $corners] > 1 } {
      read_spef -corner $corner_name $::env(PNR_SPEF)
    } else {
      read_spef $::env(PNR_SPEF)
    }
  }
}
read_extracted $corners
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

proc eco_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

# A second round (7_4_eco) writes its reports under its own name.
set ::eco_name [expr { [info exists ::env(PNR_ECO_NAME)] ? $::env(PNR_ECO_NAME) : "7_3_eco" }]

proc eco_report { label } {
  set file [open $::env(PNR_DIR)/reports/$::eco_name.rpt a]
  puts $file [format "%s setup_wns_ps %.1f hold_wns_ps %.1f slew_violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
  close $file
}

file delete $::env(PNR_DIR)/reports/$::eco_name.rpt
eco_report before

array set before {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    set before([$net getName]) [eco_signature $net]
  }
}
# Fill and decap come out first: locked fill cells stay where they are, and
# the new cells then find no room (DPL-0036 on the top's hold buffers). Both
# go in again before routing.
remove_fillers
foreach inst [$block getInsts] {
  if { [string match DECAP* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
array set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    set locked([$inst getName]) [[$inst getMaster] getName]
  }
}

global_route -start_incremental
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]] } {
    incr partitions
  }
}
# The clock is balanced in the first round only. The balance measures its
# delays on the register chains' trunk_delay buffers, which the first round
# may take out: a second round on the top of bcfbd36's make signoff stopped
# there with none left to measure by.
if { $partitions && $::eco_name eq "7_3_eco" } {
  source $scripts_dir/eco_balance.tcl
}
# Placement estimates under the extracted wires for the repair. A net that
# the repair creates or whose pins it changes loses its extracted wires;
# without an estimate the timer gives it no wire at all, so the stage
# repaired against zero-wire nets: its estimate read +4.1 ps on the
# model-checks trial's top and sign-off -28.7 ps, the worst path through a
# buffer that this stage had added (runs/model_checks.rst). With the
# estimate made first and the extraction read over it, nets that keep their
# pins read the extracted figures and new and changed nets the level's
# calibrated estimate (runs/eco_estimates.rst). It comes after the register
# balance, whose buffers are taken out by database edits: with the estimate
# made before them, repair_design stopped (EST-0104, inconsistent
# parasitics state) in the first make signoff that had it.
estimate_parasitics -placement
read_extracted $corners
# Repeaters on the load pins that repair_design leaves over the slew limit.
# repair_design buffers a net on its Steiner estimate, so a long net whose
# extracted wire is slower than that estimate keeps its miss: in make
# signoff at bcfbd36 the first round's load_slew18692, a BUFx16f, drove a
# 110 um net whose far load, wire7440/A, read 321.9 ps at SS against 320 on
# extracted wires, and the second round's repair_design left it so. Each
# such load pin gets a BUFx16f halfway between its driver and itself, which
# drives that pin alone and leaves the driver the nearer part of the wire.
# 320 ps is the max_transition of every cell input in the kit's Liberty.
proc insert_slew_repeaters { block } {
  if { [sta::max_slew_violation_count] == 0 } {
    return
  }
  set slew_limit 320.0
  set dbu [$block getDbUnitsPerMicron]
  set over {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if { [string is double -strict $slew] && $slew > $slew_limit } {
        lappend over [list $name $iterm $net $slew]
      }
    }
  }
  set count 0
  foreach entry $over {
    lassign $entry name iterm net slew
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::warn FLW 3 [format "ECO: %s at %.1f ps has no cell driver, left for sign-off" $name $slew]
      continue
    }
    lassign [$driver getAvgXY] ok_driver x1 y1
    lassign [$iterm getAvgXY] ok_load x2 y2
    if { !$ok_driver || !$ok_load } {
      error "ECO: no pin place on the net of $name"
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins [get_pins $name] \
      -location [list [expr { ($x1 + $x2) / 2.0 / $dbu }] [expr { ($y1 + $y2) / 2.0 / $dbu }]] \
      -buffer_name slew_repeater -net_name slew_repeater_net
    utl::report [format "ECO: %s at %.1f ps, a repeater halfway from %s" $name $slew \
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    incr count
  }
  utl::report "ECO: $count slew repeaters"
}
# A level can leave the repair out (PNR_ECO_REPAIR = 0), where the route of
# the nets it touches does not converge, and then only balances its registers
# and routes again the nets that the previous route left markers on.
set repair [expr { ![info exists ::env(PNR_ECO_REPAIR)] || $::env(PNR_ECO_REPAIR) }]
if { $repair } {
  repair_design -slew_margin 20 -cap_margin 20
  # Setup is repaired on every failing endpoint: release 1.0 left 21 on
  # bank_pair and 24 on the top after routing. (At global route on the first
  # pass a full repair of bank_pair's 1,693 endpoints took over half an hour,
  # so a level that fails that widely needs its fix before routing.)
  set setup_margin [expr { [info exists ::env(PNR_ECO_SETUP_MARGIN)] ? $::env(PNR_ECO_SETUP_MARGIN) : 5 }]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  # Flat timing reads hold at the top's registers a few ps worse than the
  # partition's timing view does (-2.0 ps at FF on the top trial against +1.9
  # in the top's own sign-off), so hold gets twice the setup margin here.
  repair_timing -hold -hold_margin 10
  insert_slew_repeaters $block
}
eco_report "after repair, touched nets estimated"
# resized cells may now overlap their neighbours, so they move with the new ones
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists locked($name)] && $locked($name) ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::report "ECO: $resized cells resized"

# New and resized cells stay out of the cells where global route overflowed
# (7_1_congestion.rpt), each widened by 5 um. In the run for release 1.3 the
# top's first round put a third of its new cells into the strip window that
# held all 40 overflowing cells, and the route of its touched nets did not
# converge there (runs/release_1.3.rst). The blockages hold only for this
# detailed placement, which moves every unlocked cell out of them.
set keepouts {}
set congestion $::env(PNR_DIR)/reports/7_1_congestion.rpt
if { [file exists $congestion] } {
  set file [open $congestion r]
  set text [read $file]
  close $file
  set number {(-?[0-9.]+)}
  set boxes [regexp -all -inline "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)" $text]
  set violations [regexp -all -line {^violation type:} $text]
  if { [llength $boxes] != 5 * $violations } {
    error "ECO: $congestion has $violations violations and [expr { [llength $boxes] / 5 }] boxes"
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { round(5.0 * $dbu) }]
  set die [$block getDieArea]
  foreach {all x1 y1 x2 y2} $boxes {
    lappend keepouts [odb::dbBlockage_create $block \
      [expr { max([$die xMin], round($x1 * $dbu) - $margin) }] [expr { max([$die yMin], round($y1 * $dbu) - $margin) }] \
      [expr { min([$die xMax], round($x2 * $dbu) + $margin) }] [expr { min([$die yMax], round($y2 * $dbu) + $margin) }]]
  }
}
utl::report "ECO: [llength $keepouts] placement keep-outs from global-route overflow"
detailed_placement
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if { [info exists locked([$inst getName])] } {
    $inst setPlacementStatus PLACED
  }
}

set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [info exists before($name)] && $before($name) eq [eco_signature $net] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
# nets with markers in the previous route (PNR_ECO_MARKERS)
set marked 0
if { [info exists ::env(PNR_ECO_MARKERS)] } {
  if { ![file exists $::env(PNR_ECO_MARKERS)] } {
    error "ECO: no marker report $::env(PNR_ECO_MARKERS)"
  }
  set file [open $::env(PNR_ECO_MARKERS) r]
  set text [read $file]
  close $file
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr marked
  }
}
utl::report "ECO: $touched nets touched, $marked more with markers"
# resistance-aware layer assignment where the level asks for it, as in the
# global-route stage (global_route_repair.tcl says why)
set incremental_args {}
if { [info exists ::env(PNR_GRT_RESISTANCE_AWARE)] && $::env(PNR_GRT_RESISTANCE_AWARE) } {
  lappend incremental_args -resistance_aware
}
global_route -end_incremental {*}$incremental_args

# Fill and decap again, as the route stage places them, then route.
source $scripts_dir/route_common.tcl
place_fill

set reports $::env(PNR_DIR)/reports
set drc_report $reports/${::eco_name}_drc.rpt
file delete $drc_report
set_thread_count $::env(PNR_ROUTE_THREADS)
set route_args [list -output_drc $drc_report -droute_end_iter $::env(PNR_DROUTE_END_ITER) -verbose 1]
# A route beside kept wires can stop on a pin of an untouched net that has
# no access point left (DRT-1231). The level is then routed again whole on
# its guides, as the stage did before it kept wires.
if { [catch { detailed_route {*}$route_args } message] } {
  utl::warn FLW 1 "ECO route of the touched nets stopped ($message); every signal net is routed again"
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::report "ECO: wires of $destroyed nets taken out for the route"
  file delete $drc_report
  detailed_route {*}$route_args
}
write_db $::env(PNR_OUTPUT)

# Markers left after the last round are reported here and judged by
# sign-off's routing and drc checks, as after the route stage.
set markers [drc_markers $drc_report]
utl::report "ECO detailed route DRC markers: $markers"

set unrouted [unrouted_nets]
utl::report "ECO unrouted nets: $unrouted"
if { $unrouted > 0 } {
  error "ECO detailed route left $unrouted unrouted nets (and $markers DRC markers)"
}
