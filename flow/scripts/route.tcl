# Fill and detailed route

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl

# Fill (route_common.tcl)
source $scripts_dir/route_common.tcl
place_fill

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
set markers [drc_markers $drc_report]
utl::report "Detailed route DRC markers: $markers"

set unrouted [unrouted_nets]
utl::report "Unrouted nets: $unrouted"

if { $unrouted > 0 } {
  error "detailed route left $unrouted unrouted nets (and $markers DRC markers)"
}
