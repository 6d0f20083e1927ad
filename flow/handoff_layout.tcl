# Abstract LEF and netlists
source [file join [file dirname [info script]] handoff_setup.tcl]

read_stage $out/6_final.odb
set block [ord::get_db_block]

# List the supply pins by layer; the straps on M8 and M9 are the block's supply pins
step "supply pins"
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "$net has no block pin"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    puts "$net pin shapes by layer: $layers"
}

# Obstruct every layer that the block occupies, over its whole extent
step "abstract"
write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef

# Write the netlist without the physical-only cells, and the one for LVS with them and the supplies
step "netlists"
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $handoff/$design_top.v
write_verilog -include_pwr_gnd $handoff/${design_top}_lvs.v
