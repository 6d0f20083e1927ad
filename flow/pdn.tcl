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
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Cover M8 and M9 with straps of the widest kind at the closest spacing, VDD and VSS alternating.
# These layers carry no signals, and the bumps feed the block through them.
set top_pitch [expr {2 * ($top_strap_width + $top_strap_spacing)}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $top_strap_width -spacing $top_strap_spacing -pitch $top_pitch -offset $top_strap_offset -starts_with POWER
}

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
