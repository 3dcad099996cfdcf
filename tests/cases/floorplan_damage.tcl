# Damaged copy of a placed level, which check_floorplan must fail: an operand
# pin moved to the north edge, the macros of the east half mirrored (SRAM pins
# then face outward, partitions leave R0), one scan input left open, and the
# scan_en gates before scan_out bypassed.

read_db $::env(PNR_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set die_top [expr { double([$die yMax]) / $dbu }]
place_pin -pin_name {opnd_data0[0]} -layer M5 -location [list 20.016 [expr { $die_top - 0.096 }]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $centre } {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    break
  }
}

foreach inst [$block getInsts] {
  if { [string match scan_out_gate_* [$inst getName]] } {
    set chain [[$inst findITerm A] getNet]
    set gated [[$inst findITerm Y] getNet]
    foreach iterm [$gated getITerms] {
      if { [$iterm getInst] != $inst } {
        $iterm disconnect
        $iterm connect $chain
      }
    }
  }
}

write_db $::env(PNR_OUTPUT)
