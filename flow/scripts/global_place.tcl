# Global placement, then scan stitch by location

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/dont_use.tcl
read_sdc $::env(PNR_SDC)
source $scripts_dir/rc.tcl
source $scripts_dir/routing.tcl

buffer_ports

# The top's strip is wiring rather than cells, and routability-driven
# inflation there (almost four times the cell area) made the placer diverge
# (GPL-0305), so a level can turn it off.
set gpl_modes {-timing_driven}
if { ![info exists ::env(PNR_GPL_ROUTABILITY)] || $::env(PNR_GPL_ROUTABILITY) } {
  lappend gpl_modes -routability_driven
}
global_placement {*}$gpl_modes \
  -density $::env(PNR_DENSITY) -pad_left 1 -pad_right 1

source $scripts_dir/scan_stitch.tcl

# placement and repair add buffers, which need their supply pins joined
global_connect

write_db $::env(PNR_OUTPUT)
