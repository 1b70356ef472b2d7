add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps of each net run through the package's feed points, VDD at x = 10 + 40i um and VSS at x = 30 + 40i um.
# A pitch of 8 um puts five straps of each net in every 40 um, and the strap centres on M7 tracks.
set strap_width 0.544
set m7_pitch 8.0
set m7_vdd_centre 10.000
set m7_vss_centre 14.032
set m6_pitch 6.4
set m6_vdd_centre 1.616
set m6_vss_centre 4.816

# Strap offsets count from the core's corner, the feed points from the die's. pdngen puts a strap's centre at its
# offset; with the offset at the strap's edge, every VDD point lay on the east edge of its strap (runs r11 to r15).
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core_box xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set core_y0 [expr {[$core_box yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -nets VDD -width $strap_width -pitch $m6_pitch -offset [expr {$m6_vdd_centre - $core_y0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -nets VSS -width $strap_width -pitch $m6_pitch -offset [expr {$m6_vss_centre - $core_y0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -nets VDD -width $strap_width -pitch $m7_pitch -offset [expr {$m7_vdd_centre - $core_x0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -nets VSS -width $strap_width -pitch $m7_pitch -offset [expr {$m7_vss_centre - $core_x0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps are spaced for the DRC deck's V6 rule, which is wider than the LEF's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# M5 straps cross each SRAM's M4 supply rails, and the core grid's M6 and M7 straps pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
