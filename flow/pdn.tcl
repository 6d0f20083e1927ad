# Power grid
source [file join [file dirname [info script]] common.tcl]

read_stage $out/2_2_scan_swap.odb
set_parasitics
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 to M7, with the M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Put an M8 and an M9 strap of each rail under every bump pad, VDD on the low side of the pad's centre and VSS on the high side.
# pdngen counts a strap's offset to its centre line.
# Pairs also stand half way between bumps, so the mesh is twice as dense as the bumps.
set strap_pitch [expr {$bump_pitch / 2}]
set spacing [expr {2 * $bump_strap_offset - $bump_strap_width}]
lassign $bump_first first_x first_y
set offset_x [expr {fmod($first_x - $bump_strap_offset - $core_x0, $strap_pitch)}]
set offset_y [expr {fmod($first_y - $bump_strap_offset - $core_y0, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $spacing -pitch $strap_pitch -offset $offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $spacing -pitch $strap_pitch -offset $offset_x -starts_with POWER

# Join the layers; the cut pitches above M6 keep the via arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 rails to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $payload_master $header_master] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check both supply grids
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
report_cells 2_3_pdn

write_db $out/2_3_pdn.odb
