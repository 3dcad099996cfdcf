# First round of detailed route on a global-route database and its marker
# report, to judge a trial without a full route. Fill goes in first, as in
# route.tcl.

set scripts_dir [file dirname [info script]]/../flow/scripts
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
source $scripts_dir/routing.tcl

set file [open $::env(PNR_APPROVED) r]
set approved [split [string trim [read $file]] "\n"]
close $file
filler_placement [lsearch -all -inline -regexp $approved {^(FILLER|FILLERxp5|DECAPx(1|2|4|6|10))_ASAP7_75t_(L|R|SL)$}]
global_connect

# -droute_end_iter 0 stops after the first round
set_thread_count $::env(PNR_ROUTE_THREADS)
detailed_route -output_drc $::env(PROBE_DRC) -droute_end_iter $::env(PROBE_END_ITER) -verbose 1
