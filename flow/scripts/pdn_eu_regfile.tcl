# eu_regfile supply grid: rails and straps for the strip, M8/M9 mesh over all

read_db $::env(PNR_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells and mesh
#
# M5/M6 straps serve the top's own rows and stop at the partitions, whose
# abstracts block M1 to M6. M7 straps cross every M6 strap and partition pin
# and carry them up to the M8/M9 mesh. The M9 straps are the supply pins. The
# V6 and V8 cuts get a wider pitch, since pdngen's default arrays break the
# kit's via spacing rules there.
#
# A bump's current spreads over M8 and M9 before anything else, and that
# spread set the top's drop. Neither layer carries signals, so their straps
# take the widest legal width (2.0 um) at the 1.0 um spacing that wide metal
# needs, a third of each layer for each rail. M7 straps stand every 6.48 um,
# which halves the run of each partition pin between two of them. The top's
# signals use little of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.008
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.008
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 6.48 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on each partition's M6 supply pins. The
# grid's halo around them is 0.54 um, half the rows' 1.08 um cut: at 1.08 the
# strip's M5 straps began 0.5 um above its first rail (y 132.57 on the second
# pass), which had no via to any strap and drooped by 116 mV (16.6%) in the
# middle of the die. The south margin's last rail stood the same way.
define_pdn_grid -name pairs -voltage_domains CORE -macro -cells bank_pair -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid pairs -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_OUTPUT)
