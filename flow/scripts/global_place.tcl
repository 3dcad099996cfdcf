# Global placement, then scan stitch by location

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/dont_use.tcl
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
source $scripts_dir/routing.tcl

buffer_ports

global_placement -timing_driven -routability_driven \
  -density $::env(PNR_DENSITY) -pad_left 1 -pad_right 1

source $scripts_dir/scan_stitch.tcl

# placement and repair add buffers, which need their supply pins joined
global_connect

write_db $::env(PNR_OUTPUT)
