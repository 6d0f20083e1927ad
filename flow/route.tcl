# Global and detailed routing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_fix.tcl]

suppress_message STA 1111
suppress_message STA 1140
read_stage_corners $out/4_cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set timing_report $reports/5_route_timing.txt
file delete $timing_report

# Draw the routing congestion of the global route
proc draw_congestion {file} {
    set ::env(QT_QPA_PLATFORM) offscreen
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Instances/StdCells/* false} -display_option {{Heat Maps/Routing Congestion} true} $file
}

# Route globally, and stop with the congestion report and picture if any layer overflows
step "global route"
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $grt_layer_adjustment
if {[catch {global_route -guide_file $out/5_route.guide -congestion_iterations 50 \
        -congestion_report_file $reports/5_route_congestion.rpt -verbose} message]} {
    draw_congestion $reports/5_route_congestion.png
    write_db $out/5_1_grt_failed.odb
    error "global route overflows: $message"
}
draw_congestion $reports/5_route_congestion.png
estimate_parasitics -global_routing
report_corners "global route"
report_skew "global route"

# Repair setup, then hold, on the global route's wires, routing the changed nets again. Setup read
# about 60 ps worse here than on the placement's estimates. Pessimism removal is off while repairing, as after the tree.
step "repair at global route"
# A legalization first sets up the placer's grid, which insert_buffer needs for its new cells
detailed_placement
global_route -start_incremental
estimate_parasitics -global_routing
# Repair slew on the routed lengths first: a leaf gate's copies share its enable net, which the
# placement's estimates kept under the limit and extraction put 22% over it
repair_design -slew_margin $grt_slew_margin
set sta_crpr_enabled 0
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
set sta_crpr_enabled 1
# Repair slew again after each repair, in the same incremental route, since the repairs change loads. In the
# release 1.1 run a 104-sink net was at 306 to 312 ps on these estimates after the setup and hold repairs, over
# the 256 ps that the margin asks for, and 325 ps extracted at SS against the 320 ps limit. A design repair after
# them buffered that net alone, to 79 to 81 ps at its sinks. A separate incremental route for it stopped on
# EST-0104 (inconsistent parasitics state) after the hold repair's.
repair_design -slew_margin $grt_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_setup.rpt
global_connect
estimate_parasitics -global_routing
report_corners "global route, setup repaired"
if {$grt_repair_hold && [sta::time_sta_ui [sta::worst_slack_cmd min]] < max($grt_hold_margin, $grt_macro_hold_margin)} {
    step "hold repair at global route"
    detailed_placement
    global_route -start_incremental
    for {set pass 1} {$pass <= $hold_fix_passes} {incr pass} {
        set plan [hold_fix_plan $grt_hold_margin $hold_fix_step $hold_fix_setup_reserve $grt_macro_hold_margin]
        if {![dict size $plan]} break
        puts "Hold fix pass $pass: [hold_fix_apply $plan $hold_fix_buffer] buffers"
        estimate_parasitics -global_routing
    }
    repair_design -slew_margin $grt_slew_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_route_congestion_incremental.rpt
    global_connect
    estimate_parasitics -global_routing
}
report_corners "global route, repaired"
report_skew "global route, repaired"

# Check antennas by the technology's rules, and repair any
step "antennas"
set antenna_violations [check_antennas -report_file $reports/5_route_antenna_global.rpt]
if {$antenna_violations > 0} {
    repair_antennas
    detailed_placement
    global_connect
}
write_db $out/5_1_grt.odb

# Fill the rows before detailed routing, so that the router sees the decap cells' shapes
step "fill"
filler_placement $fill_cells
global_connect

# Route in detail on the layers that set_parasitics gave
step "detailed route"
detailed_route -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $drt_end_iteration -save_guide_updates -verbose 1
set violations [expr {[file exists $reports/5_route_drc.rpt] ? [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/5_route_drc.rpt]]] : 0}]
puts "Detailed route left $violations violations"

# Check antennas on the routed wires
step "antennas after detailed route"
set antenna_violations [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "Antenna violations after detailed route: $antenna_violations"
write_db $out/5_route.odb

# Extract the routed wires and report timing at both corners
step "extraction and reports"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
report_corners "detailed route"
report_skew "detailed route"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/5_route_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/5_route_hold_fast.rpt
set handle [open $timing_report a]
puts $handle "detailed route violations $violations, antenna violations $antenna_violations"
close $handle
report_cells 5_route
if {$violations > 0} {
    error "detailed route left $violations violations"
}
