# Bad candidate grid: M9 straps too wide
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 to M7
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 as built, M9 straps 2.4 um wide, over the deck's 2 um
set offset_x [expr {fmod(25.0 - 4.0 - $core_x0, 25.0)}]
set offset_y [expr {fmod(25.0 - 4.0 - $core_y0, 25.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.4 -pitch 25.0 -offset $offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 5.6 -pitch 25.0 -offset $offset_x -starts_with POWER

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 rails to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
