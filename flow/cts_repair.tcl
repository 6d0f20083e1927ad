# Timing repair after the clock tree
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_fix.tcl]

suppress_message STA 1111
suppress_message STA 1140
read_stage_corners $out/4_1_cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

free_scan_enable
set timing_report $reports/4_cts_timing.txt
file delete $timing_report
estimate_parasitics -placement
report_corners "before repair"

# Repair slew and capacitance, which the gate copies' shared enables need, then setup, then hold at both corners
step "design repair"
repair_design
# Clock reconvergence pessimism removal is off during setup repair. With it on, the repair spent
# over 15 minutes in its first iteration on the propagated tree; without it every slack is
# pessimistic by the derate on the common part of the tree, so setup is repaired with margin.
step "setup repair"
set sta_crpr_enabled 0
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
set sta_crpr_enabled 1
report_corners "after setup repair"
write_db $out/4_2_cts_setup.odb

# Hold repair takes the derate off the clock network and a margin in its place, with pessimism removal
# off for the same reason. Most hold paths are scan hops between neighbours under one gate copy, whose
# clock paths are nearly all common, and the margin covers the derate on the branches that are not.
step "hold repair"
set sta_crpr_enabled 0
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
repair_timing -hold -hold_margin $cts_hold_margin
set sta_crpr_enabled 1
read_constraints constraints/func.sdc
free_scan_enable
estimate_parasitics -placement
report_corners "after hold repair"

# Delay the endpoints that the real analysis still finds short
step "hold fix by endpoint"
for {set pass 1} {$pass <= $hold_fix_passes} {incr pass} {
    set plan [hold_fix_plan $hold_fix_margin $hold_fix_step $hold_fix_setup_reserve]
    if {![dict size $plan]} break
    puts "Hold fix pass $pass: [hold_fix_apply $plan $hold_fix_buffer] buffers"
    estimate_parasitics -placement
}
step "legalization"
detailed_placement
estimate_parasitics -placement
if {[catch {check_placement -verbose -report_file_name $reports/4_cts_check.rpt} message]} {
    error "check_placement: $message"
}

# Connect and check the supplies of the new cells
global_connect
set failures [check_supplies]
if {[llength $failures]} {
    error "[llength $failures] supply checks failed: [lrange $failures 0 4]"
}

# Report timing, skew and paths at both corners
step "reports"
report_corners "after repair"
report_skew "after repair"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/4_cts_hold_fast.rpt
report_cells 4_cts

write_db $out/4_cts.odb
