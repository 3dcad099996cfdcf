# Fill and detailed route

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl

# Fill
#
# Fill goes in ahead of detailed routing. The decap cells carry M1
# obstructions, and placed after routing they can break spacing to the
# router's pin access. The placer fills each gap in the flavour of its
# neighbours, so every flavour in use must be on offer.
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

# Detailed route
set reports $::env(PNR_DIR)/reports
set drc_report $reports/7_2_route_drc.rpt
file delete $drc_report
set_thread_count $::env(PNR_ROUTE_THREADS)
detailed_route -output_drc $drc_report -droute_end_iter $::env(PNR_DROUTE_END_ITER) \
  -verbose 1

write_db $::env(PNR_OUTPUT)

# Unrouted nets stop the stage, after the database is written so that it can
# be inspected. Markers left after the last round (PNR_DROUTE_END_ITER) are
# reported here and judged by sign-off's routing and drc checks.
if { ![file exists $drc_report] } {
  error "detailed route wrote no DRC report"
}
set file [open $drc_report r]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
utl::report "Detailed route DRC markers: $markers"

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
utl::report "Unrouted nets: $unrouted"

if { $unrouted > 0 } {
  error "detailed route left $unrouted unrouted nets (and $markers DRC markers)"
}
