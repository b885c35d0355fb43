# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top rows
# M5 straps are cut wherever a partition obstructs M5, so they only serve the band, strip and column.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 3.0

# Power-only mesh, fed at the bumps on M9
# Straps of 2 um, the layers' widest, need 1 um of spacing, so each rail takes a third of M8 and M9.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Space the upper via arrays apart
# The default arrays put V6 cuts 34 nm apart, under the 45 nm that the rules ask, and V8 arrays break
# the wire rules, so both connections get a coarser cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition brings its own grid with M5 straps as pins, which M6 straps of this grid join from above.
# Sign-off draws a hardened block's current at the middle of each supply pin, so a pair of the widest
# M6 straps crosses the partition there, VDD over the middle of the VDD pins and VSS just below it.
define_pdn_grid -macro -name partition -cells rdp_channel -voltage_domains CORE -halo 0
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.11 -pitch 5.4 -offset 5.192 -starts_with GROUND
add_pdn_stripe -grid partition -layer M6 -width 0.544 -spacing 0.1 -pitch 5.4 -offset 67.220 -number_of_straps 1 -starts_with GROUND
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Error-log macros
# Their supply pins are M4 rails, which M5 straps over the macro pick up.
# The grid takes no halo, so that the rails of the cut rows beside each macro stay on the core grid.
define_pdn_grid -macro -name log_ram -cells fakeram_256x64 -voltage_domains CORE -halo 0
add_pdn_stripe -grid log_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid log_ram -layers {M4 M5}
add_pdn_connect -grid log_ram -layers {M5 M6}
