# Fill and the checks after detailed route, shared by the route and ECO
# stages

# Fill goes in ahead of detailed routing. The decap cells carry M1
# obstructions, and placed after routing they can break spacing to the
# router's pin access. The placer fills each gap in the flavour of its
# neighbours, so every flavour in use must be on offer.
proc place_fill {} {
  set file [open $::env(PNR_APPROVED) r]
  set approved [split [string trim [read $file]] "\n"]
  close $file
  set fill_cells [lsearch -all -inline -regexp $approved {^(FILLER|FILLERxp5|DECAPx(1|2|4|6|10))_ASAP7_75t_(L|R|SL)$}]
  if { [llength $fill_cells] != 21 } {
    error "fill cells missing from the approved list: $fill_cells"
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# markers in the router's report; a missing report is an error, not a zero
proc drc_markers { drc_report } {
  if { ![file exists $drc_report] } {
    error "detailed route wrote no DRC report ($drc_report)"
  }
  set file [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

# signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  return $unrouted
}
