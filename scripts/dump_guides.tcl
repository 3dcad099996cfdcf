# DEF and global-route guides of a database, for drc_map.py

read_db $::env(PNR_INPUT)
write_def $::env(DUMP_PREFIX).def

set file [open $::env(DUMP_PREFIX).guides w]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file
