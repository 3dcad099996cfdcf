# Repair on global-route wires
#
# Global route finds the strip's wires longer than placement estimated them,
# so slew, setup and hold are repaired again on its parasitics, and the cells
# that moved are routed again incrementally. The cell list's don't-use set
# holds here too, or hold repair takes the banned HB4xp67.
source $scripts_dir/dont_use.tcl
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
