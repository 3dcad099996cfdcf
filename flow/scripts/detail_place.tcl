# Design repair on estimated wires, then legal placement

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/dont_use.tcl
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl

source $scripts_dir/port_buffers.tcl

estimate_parasitics -placement
repair_design

detailed_placement

# setup repair on placement parasitics, with the clock still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# placement and repair add buffers, which need their supply pins joined
global_connect

write_db $::env(PNR_OUTPUT)
write_def $::env(PNR_DIR)/5_dpl.def
