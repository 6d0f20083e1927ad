# Hazelwood-EGQ flow settings

# Design
set design_top hazelwood_egq
set header_entries 32
set clock_period 1250

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set payload_master fakeregfile_128x64
set header_master fakeregfile_64x64

# Return the register files' Liberty: the kit's timing and checks with its placeholder power removed by
# flow/macro_lib.py, so that a macro's power is the specification's estimate alone
proc macro_lib {master} {
    return [file join $::env(FLOW_OUT) macros $master.lib]
}

# Flavors, default first
set vt_default RVT
set vt_others {LVT SLVT}
set slvt_max_pct 32.0

# Return the standard-cell Liberty files of one corner (SS, TT, FF) for the given flavors
proc liberty_files {corner vts} {
    set files {}
    foreach vt $vts {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Return the standard-cell LEF files of the given flavors
proc cell_lefs {vts} {
    set files {}
    foreach vt $vts {
        set tag [string map {VT {}} $vt]
        lappend files $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return $files
}

# Synthesis
set synth_corner SS
set synth_logic_vts {RVT LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_bits 4
set tie_low_cell {TIELOx1_ASAP7_75t_R L}
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set pass_buffer_cell {BUFx2_ASAP7_75t_R A Y}
set abc_driver_cell BUFx2_ASAP7_75t_R
set abc_load_ff 3.898
set sync_modules {egq_sync egq_reset_sync}

# Floorplan
# Macros stand on a 2.16 um grid from the die origin, which is a whole number of rows and of M4 tracks,
# so that their M4 pins land on tracks; the core margin keeps the core on that grid.
# Pin channels are 12 um, over the plan's 10 um, for the 400 or so pins of a macro pair.
# The outline is fixed at the die that 53% utilization gave with the third-need change; with die_outline empty it is derived again.
set target_utilization 0.53
set aspect_ratio 1.6
set die_outline {183.762 115.020}
set core_margin 2.16
set macro_y_grid 2.16
set macro_halo 2.16
set channel_width 12.096
set header_gap 2.16
set pin_layer_north_south M5
set pin_layer_west M4
set pin_depth 0.4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_max_distance 30

# Scan
set scan_enable_port scan_en
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 4.856 10.8 2.0}
set bump_pitch 50.0
set bump_first {25.0 25.0}
set bump_pad 16.0
set bump_point_step 4.0
# M8 and M9 straps are 2 um wide at the deck's 1 um spacing for that width, so each rail takes a third of the layer
set top_strap_width 2.0
set top_strap_spacing 1.0
set top_strap_offset 1.5
set supply_pin_layers {M8 M9}
set m8_m9_rc {{M8 8.4e-3} {M9 8.9e-3}}

# Timing
set async_inputs {rst_n aon_rst_n}

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set top_supply_layer M9

# Placement
set place_density 0.62
# Expected tree latency below a leaf clock gate and below a root gate at SS, budgeted at placement
set gate_latency 100
set root_gate_latency 350
set root_gate_pattern clock_ctrl.*_gate.gate
# Setup margin at placement for the 5% derate on the tree's latency, which ideal clocks leave out
set place_setup_margin 80
set place_repair_tns 10
set place_repair_passes 20
set utilization_max_placed 0.75
# Loads on one tie cell after the split
set tie_fanout 8

# Scan stitching
# Flops are ordered along a serpentine of horizontal stripes ten rows high, which keeps the hop between neighbours short.
set scan_core_chains 16
set scan_core_clock clk
set scan_aon_clock aon_clk
set scan_aon_chain 16
set scan_stripe_rows 10
set scan_port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set cts_buffer BUFx12_ASAP7_75t_R
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_skew_target 80
# The builder places BUFx12 throughout, and each tree buffer and register-file clock buffer is then given the first
# cell of this list whose output slew at SS, on the placement estimate of its load, is within cts_max_slew.
# BUFx4f and BUFx12f are left out, because BUFx5 and BUFx12 drive about as much with less input capacitance.
set cts_size_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# The kit's buffers slew 1.55 to 1.6 times slower at SS than at TT, so 60 ps at SS is about 38 ps at TT.
# That keeps the tree's nets under the worst clock-pin slew of the release run (47.2 ps at TT) and well inside
# the 60 ps limit at TT, with room for the gap between the placement estimate and extracted wires.
set cts_max_slew 60.0
# Leaf clock gates are copied, one for each group of nearby registers, before the tree is built
set gate_clone_cell ICGx4_ASAP7_75t_R
# Leaf gates on one buffer of the tree, and their largest spread in um
set cts_gate_cluster_size 8
set cts_gate_cluster_diameter 30
# Registers without a leaf gate get a leaf buffer for each group, split like the gates
set leaf_buffer_cell BUFx4f_ASAP7_75t_R
# A group is also split while its registers span more than gate_group_span um (half perimeter).
# Groups of 18 spread over 113 um along the entry table gave 141 ps of clock slew at TT.
set gate_group_size 20
set gate_group_span 30.0
set macro_clock_pins {wclk rclk}
# Branches are balanced by chains of delay buffers at the highest pin, each chain rounded to the nearest
# whole buffer, so that a sink ends at most half a step late or early.
# A chain buffer drives one input pin, which the smallest buffer does well within the slew target.
# The step is what one BUFx2 adds at SS on the built tree, 35 ps on average. Nearly every chain is a single
# buffer fed by a tree net of up to 60 ps slew, so the step is well above the 23 ps that BUFx2 takes
# inside a chain.
set balance_buffer BUFx2_ASAP7_75t_R
set balance_step 35.0
set balance_tolerance 50.0
set balance_passes 3
set cts_hold_margin 15
set cts_setup_margin 0
set cts_repair_tns 10
set cts_repair_passes 10
# Endpoints still short of hold in the real analysis get chains of buffers, sized from one buffer's delay
set hold_fix_margin 10
set hold_fix_step {fast 12 slow 25}
set hold_fix_setup_reserve 30
set hold_fix_buffer BUFx2_ASAP7_75t_R
set hold_fix_passes 2

# Routing capacity kept back from the global router on every signal layer, the platform's value
set grt_layer_adjustment 0.25
set drt_end_iteration 64

# Routed ECO: flavor swaps, which leave the routing as it is, and hold buffers, whose neighbours within
# eco_neighbour_reach um in their own and the adjacent rows are routed again
set eco_neighbour_reach 1.0
set eco_setup_margin 0
set eco_repair_passes 10
# Hold repair after global routing can be left out of a trial run with FLOW_GRT_REPAIR_HOLD=0
set grt_repair_hold [expr {[info exists ::env(FLOW_GRT_REPAIR_HOLD)] ? $::env(FLOW_GRT_REPAIR_HOLD) : 1}]
# Setup margin of the repair at global route
set grt_setup_margin 10
# Slew margin in percent of the limit for the design repair at global route
set grt_slew_margin 20
# Hold margins at global route, in the real analysis. Extraction moved hold slack by -7 ps on average
# (-19 ps at worst) from the global route's estimate, and on the register files' write data by -15 ps
# (-25 ps): it puts the launch clock about 12 ps earlier and the write data 4 ps faster.
set grt_hold_margin 18
set grt_macro_hold_margin 28
set rcx_rules $platform_dir/rcx_patterns.rules

# Final
# Fill comes in every flavor, since the filler next to a cell must match its implant
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
set gds_layer_map $platform_dir/KLayout/asap7.lyt
set gds_cell_files [lmap vt {R L SL} {expr {"$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
set gds_allow_empty {fakeregfile_.*}
