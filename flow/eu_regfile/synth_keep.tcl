# Request rows kept one register per bank
#
# The pickers write the same thread into the top bits of every bank's request
# row (eu_pickers, row_next), so synthesis merged those sixteen registers into
# one per bit. In release 1.0 that register (u_pickers.req_row[126]) stood
# above u_pair1 and drove every partition's req_row pins, and the flat path
# into u_pair6's read-forward word crossed 367 ps of strip wire; it was the
# worst flat class (170 endpoints, -157.3 ps at SS). Kept as the RTL writes
# them, each bank's register can stand beside its partition.
#
# Sourced by the ORFS synthesis script after elaboration (SYNTH_CANONICALIZE_TCL).
select -set request_rows */w:req_row %ci1 */t:*dff* %i
select -assert-count 16 @request_rows
setattr -set keep 1 @request_rows
select -clear

# Core reset copies kept one register per partition
#
# eu_regfile takes rst_n into nine registers: core_rst_n for the strip's own
# logic and pair_rst_n[p] for each partition. They share their input, so
# synthesis would merge them into one, whose wire then crosses the strip to
# every request register and partition rst_n pin; in the run at ba5d8ff that
# wire gave 19 of the top's 69 setup misses at SS (runs/closure_run.rst).
# Kept, the nine stay apart: unkept, core_rst_n's register merged into pair
# 0's copy, which stands at the west end of the strip.
select -set reset_copies */w:pair_rst_n %ci1 */t:*dff* %i
select -assert-count 8 @reset_copies
select -set core_reset */w:core_rst_n %ci1 */t:*dff* %i
select -assert-count 1 @core_reset
setattr -set keep 1 @reset_copies @core_reset
select -clear
