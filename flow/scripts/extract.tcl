# Extracted wires of a routed database, for the ECO stage
#
# Extraction runs in a session of its own, whose database is not written:
# extract_parasitics drops the detailed router's patches from the database,
# and a route of the touched nets beside wires that had lost them met about
# 960,000 markers and unconnected pins in its first round on bank_pair
# (release 1.0's routed database).

set scripts_dir [file dirname [info script]]
source $scripts_dir/libs.tcl
read_db $::env(PNR_INPUT)
source $scripts_dir/kit_cuts.tcl
set_kit_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PNR_SPEF)
