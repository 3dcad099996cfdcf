# Port buffers beside their pins
# Global placement pulls a port buffer towards its loads, which leaves the
# long wire on the weak port driver. Each buffer goes back to its pin, and
# detailed placement legalizes it there.

set block [ord::get_db_block]
set core [$block getCoreArea]
set margin 1000

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match {BUF*} [[$inst getMaster] getName]] } {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { max([$core xMin] + $margin, min($x, [$core xMax] - $margin - [[$inst getMaster] getWidth])) }]
  set y [expr { max([$core yMin] + $margin, min($y, [$core yMax] - $margin - [[$inst getMaster] getHeight])) }]
  $inst setLocation $x $y
  # A tie cell that drives only this buffer (a constant output) goes with it:
  # left behind, it drove a 250 um wire to hresp's buffer at the east
  # edge, 379 ps of slew against 320 in release 1.1's sign-off.
  set input_net [[$inst findITerm A] getNet]
  if { $input_net != "NULL" && [llength [$input_net getITerms]] == 2 } {
    set driver [$input_net getFirstOutput]
    if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      [$driver getInst] setLocation $x $y
    }
  }
}
