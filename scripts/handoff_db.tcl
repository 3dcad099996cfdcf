# Outline, ports and hard macros of a routed level, for scripts/handoff_check.py

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set file [open $::env(HANDOFF_DB_OUT) w]

set die [$block getDieArea]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# one line a port: name, direction, use, then layer:x0,y0,x1,y1 a shape
foreach bterm [$block getBTerms] {
  set line "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      append line " [[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
    }
  }
  puts $file $line
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $file "block [$master getName] [$inst getName]"
  }
}
close $file
puts "HANDOFF DB [llength [$block getBTerms]] ports written to $::env(HANDOFF_DB_OUT)"
