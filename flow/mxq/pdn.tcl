# Top grid: M1 and M2 rails, M5 and M6 straps for the top's own cells, M7 straps that also
# land on the slices' M6 supply pins, and the main grid on M8 and M9, fed from bumps on M9.
# The core straps on M5 and M6 stop at the slices, which own those layers.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and main grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the deck's cut spacing. At a V6 pitch of 0.078 um
# the cuts stand 34 nm apart, where the deck's V6 spacing rules want 45 nm, so V6 arrays take a
# pitch of 0.34 um across the M7 strap and 0.08 um along it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mxq_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# queue macros: supply on M4, met by the M5 straps
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_connect -grid queues -layers {M4 M5}
