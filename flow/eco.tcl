# Threshold-voltage ECO on the routed database
source [file join [file dirname [info script]] common.tcl]

suppress_message STA 1111
suppress_message STA 1140
read_stage_corners $out/5_route.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Report worst setup and hold slack and setup TNS at each corner, in ps
set timing_report $reports/5_2_eco_timing.txt
file delete $timing_report
proc report_corners {label} {
    set handle [open $::timing_report a]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "%-24s %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $line
        puts $handle $line
    }
    close $handle
}

# Time the routed wires
step "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
report_corners "routed"

# Swap cells on failing setup paths to faster flavors. A flavor swap keeps the cell's footprint and pins,
# so the routing stands as it is. Pessimism removal is off while repairing, as after the tree.
step "flavor swap"
set sta_crpr_enabled 0
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_repair_passes
set sta_crpr_enabled 1
report_corners "after flavor swap"

# Every swapped cell must still match its site and pins
if {[catch {check_placement -verbose -report_file_name $reports/5_2_eco_check.rpt} message]} {
    error "check_placement: $message"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/5_2_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/5_2_eco_hold_fast.rpt
report_cells 5_2_eco
write_db $out/5_2_eco.odb
