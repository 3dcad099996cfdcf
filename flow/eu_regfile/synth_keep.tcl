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
