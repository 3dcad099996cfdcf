# Timing model of a level with hardened partitions, from its flat netlist (sta)
#
# One session a corner, after write_views.tcl has written the level's
# netlist, parasitics and SDC for every corner. Each partition is read as its
# routed netlist with its extracted parasitics, not as its own model, so the
# level's model carries the partitions' paths as flat timing sees them. From
# the partitions' models the top's earliest clock-to-output was up to 13.3 ps
# later than flat timing at FF (make handoff-arcs in make signoff at 273047f):
# the partition's clock pin, one lumped capacitance in its model, loaded the
# trunk's last buffer more than its wire does, and the partition's earliest
# arc was longer than its path (runs/handoff_arcs.rst).
#
# PNR_VIEWS_DIR is the level's views folder; PNR_BLOCK_VIEWS lists each
# partition as name=folder, the folder holding its <name>.v and
# <name>_<corner>.spef.

set scripts_dir [file dirname [info script]]
set corner $::env(PNR_CORNER)
set views $::env(PNR_VIEWS_DIR)
set level $::env(LEVEL)
if { ![dict exists {slow SS fast FF typical TT} $corner] } {
  error "unknown corner $corner"
}
set corner_code [dict get {slow SS fast FF typical TT} $corner]
# every Vt flavour, as flat timing reads them
source [file join $scripts_dir .. .. scripts sta_libs.tcl]

read_verilog $views/$level.v
set blocks {}
foreach entry $::env(PNR_BLOCK_VIEWS) {
  lassign [split $entry =] block folder
  read_verilog $folder/$block.v
  dict set blocks $block $folder
}
if { ![link_design $level] } {
  error "$level does not link with its partitions' netlists"
}
read_spef $views/${level}_$corner.spef
dict for {block folder} $blocks {
  set insts [get_cells -quiet * -filter "ref_name==$block"]
  if { ![llength $insts] } {
    error "no instance of $block in $level"
  }
  foreach inst $insts {
    read_spef -path [get_full_name $inst] $folder/${block}_$corner.spef
  }
}
set ::clock_tree_built 1
read_sdc $views/${level}_$corner.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The netlist that write_views.tcl writes names each port's net after the
# port.
proc model_output_net { name } {
  set net [get_nets -quiet $name]
  if { ![llength $net] } {
    error "output $name has no net of its name"
  }
  return $net
}
source $scripts_dir/model_tails.tcl
puts "MODEL FLAT $level $corner: [dict size $blocks] partition netlists, [llength [get_cells * -filter "ref_name==[lindex [dict keys $blocks] 0]"]] instances"
