# Liberty of one corner, shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM

# Vt flavours come from the synthesized netlist, so repair never brings in a
# flavour that synthesis was not given.
set file [open $::env(PNR_NETLIST) r]
set vt_tags [lsort -unique [lmap {match tag} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} [read $file]] {
  set tag
}]]
close $file

# Timing repair may also take the flavours named here, which synthesis was
# not given; the Vt report holds SLVT under its cap at every level.
if { [info exists ::env(PNR_REPAIR_VT)] } {
  set vt_tags [lsort -unique [concat $vt_tags $::env(PNR_REPAIR_VT)]]
}

set corner [expr { [info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "slow" }]

# A stage that repairs hold loads both corners (PNR_CORNERS), each under its
# own name, so that repair sees slow setup and fast hold at once.
set corners [expr { [info exists ::env(PNR_CORNERS)] ? $::env(PNR_CORNERS) : [list $corner] }]
set corner_flag {}
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}

foreach corner_name $corners {
  if { [llength $corners] > 1 } {
    set corner_flag [list -corner $corner_name]
  }
  set corner_code [dict get {slow SS fast FF typical TT} $corner_name]
  foreach tag $vt_tags {
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_${release}.lib.gz
    }
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
  }
  read_liberty {*}$corner_flag $lib_dir/fakeram7_256x34.lib

  # hardened partition views
  if { [info exists ::env(PNR_BLOCK_LIBS)] } {
    foreach lib $::env(PNR_BLOCK_LIBS) {
      read_liberty {*}$corner_flag [string map [list CORNER $corner_name] $lib]
    }
  }
}
set corner_code [dict get {slow SS fast FF typical TT} $corner]
