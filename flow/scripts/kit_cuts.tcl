# The kit's via resistances on the cut layers, for extraction
#
# extract_parasitics takes each via's resistance from its cut layer in the
# database. The top's wire estimate (rc.tcl, fitted to global route) writes
# 22.8 ohm into every cut layer through set_layer_rc -via, and the database
# keeps it, so every extraction of the top used that figure where the kit's
# is 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on
# V8. On the routed top of the run at bab8ad2 that made the worst setup path
# read -47.0 ps against sign-off's -17.2 ps; with the kit's figures our
# extraction gave -17.2 ps (runs/eco_estimates.rst). The figures are read
# from the platform's setRC.tcl, in kohm there; V9 takes V8's, since the kit
# gives none.

proc set_kit_cut_resistances {} {
  set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl r]
  set text [read $file]
  close $file
  set cuts [regexp -all -inline {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $text]
  if { [llength $cuts] < 24 } {
    error "the platform's setRC.tcl gives [expr { [llength $cuts] / 3 }] via resistances, expected V1 to V8"
  }
  set tech [ord::get_db_tech]
  set last {}
  foreach {match layer kohm} $cuts {
    [$tech findLayer $layer] setResistance [expr { round($kohm * 1.0e6) / 1000.0 }]
    set last [expr { round($kohm * 1.0e6) / 1000.0 }]
  }
  [$tech findLayer V9] setResistance $last
}
