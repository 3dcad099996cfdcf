# Cells that placement repair must not pick
#
# The approved cell list gives the banned cells and DFFHQx4, which has no scan
# twin. Scan flops and clock gates are only placed on purpose, as the platform
# keeps them.
set file [open $::env(PNR_DONT_USE) r]
set dont_use_patterns [concat [split [string trim [read $file]] "\n"] {SDF* ICG*}]
close $file
set_dont_use $dont_use_patterns
