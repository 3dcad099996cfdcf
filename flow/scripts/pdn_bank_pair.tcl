# bank_pair supply grid: M1/M2 rails, M5 and M6 straps, supply pins on M6

read_db $::env(PNR_INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
#
# The straps run across the SRAMs too, which is what feeds their M4 supply
# bars. The M6 straps are the partition's supply pins, and the top lands its
# stacked vias on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Both straps of a pair are centred on M3 tracks. The via stacks down to the
# rails leave a 0.09 um M3 pad every 0.54 um, and with the straps off the track
# grid each pad stood 9 or 15 nm from the next free track, under the 18 nm
# spacing (bank_pair detailed route record, Cause).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.017
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.008
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x34 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_OUTPUT)
