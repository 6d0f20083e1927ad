# Clock tree and post-tree repair
source [file join [file dirname [info script]] common.tcl]

suppress_message STA 1111
suppress_message STA 1140
read_stage_corners $out/3_scan_stitch.odb
set_parasitics
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

# Leave scan enable free, so that the shift paths between neighbouring flops get hold repair
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
}
free_scan_enable

# Report worst setup and hold slack and setup TNS at each corner, in ps
proc report_corners {label file} {
    set handle [open $file a]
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

# Report the spread of arrivals over every sink of each clock at each corner
proc report_skew {label file} {
    set handle [open $file a]
    foreach clock {clk aon_clk} {
        dict for {corner range} [clock_spread $clock] {
            lassign $range late early
            set skew [expr {$late - $early}]
            set line [format "%-24s %-7s %-5s latency %6.1f to %6.1f ps  skew %6.1f ps%s" $label $clock $corner $early $late $skew \
                [expr {$skew > $::cts_skew_target ? ", over the $::cts_skew_target ps target" : ""}]]
            puts $line
            puts $handle $line
        }
    }
    close $handle
}
set timing_report $reports/4_cts_timing.txt
file delete $timing_report

# Take the macros' clock pins off their gate before the tree, so that the tree builder leaves them out of the register tree
step "macro clock pins"
sta::worst_slack_cmd max
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$iterm getName /]]
        if {[dict size [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]]} {
            dict lappend macro_clocks [$iterm getNet] $iterm
        }
    }
}
dict for {net iterms} $macro_clocks {
    puts "[llength $iterms] macro clock pins on [$net getName]"
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# Build the tree with wide buffers; the clock wires are estimated on M5
step "clock tree synthesis"
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_root_buffer -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put a buffer after the gate that drives a macro net, moving its loads to the buffer's output.
# Instance and net names differ, since Verilog keeps both in one scope.
proc buffer_after {net name location} {
    global block db cts_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}

# Hang each macro on a buffer of its own at its clock pins, behind the gate's own tree
step "macro clock branches"
set macro_nets {}
dict for {net iterms} $macro_clocks {
    set gate {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    set trunk [buffer_after $net "[$net getName]_trunk" [$gate getLocation]]
    set by_macro {}
    foreach iterm $iterms {
        dict lappend by_macro [$iterm getInst] $iterm
    }
    dict for {inst pins} $by_macro {
        set box [[lindex $pins 0] getBBox]
        set leaf_name "[$inst getName]_clock"
        set leaf [odb::dbNet_create $block $leaf_name]
        foreach iterm $pins {
            $iterm connect $leaf
        }
        set buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] ${leaf_name}_buffer]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    dict set macro_nets $net [list $gate $trunk]
}
detailed_placement
estimate_parasitics -placement

# Return the mean slow-corner arrival in ps over the clock's register pins, and over the macro pins
proc mean_arrivals {clock} {
    set registers {}
    set macros {}
    foreach pin [sta::all_registers -clock_pins] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival $clock slow]} {
            lappend registers [sta::time_sta_ui [dict get $arrival $clock slow]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName /]] vertices] 0] rise 1]
            if {[dict exists $arrival $clock slow]} {
                lappend macros [sta::time_sta_ui [dict get $arrival $clock slow]]
            }
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {[tcl::mathop::+ {*}$macros] / max(1, [llength $macros])}]]
}

# Delay the macro branches by whole buffers, sized from the delay that one buffer adds, so that their mean arrival meets the registers'
proc add_delay_buffer {index} {
    dict for {net pair} $::macro_nets {
        lassign $pair gate trunk
        buffer_after $net "[$net getName]_delay$index" [$gate getLocation]
    }
}
sta::worst_slack_cmd max
lassign [mean_arrivals clk] register_mean macro_mean
puts [format "Mean clk arrival at the slow corner: registers %.1f ps, macros %.1f ps" $register_mean $macro_mean]
add_delay_buffer 0
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [mean_arrivals clk] register_mean after
set step_delay [expr {$after - $macro_mean}]
set count [expr {max(0, round(($register_mean - $after) / $step_delay))}]
puts [format "One delay buffer adds %.1f ps; adding %d more" $step_delay $count]
for {set index 1} {$index <= $count} {incr index} {
    add_delay_buffer $index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [mean_arrivals clk] register_mean macro_mean
puts [format "Mean clk arrival at the slow corner with %d delay buffers: registers %.1f ps, macros %.1f ps" [expr {$count + 1}] $register_mean $macro_mean]

# Take the port budgets from the built tree
step "constraints on the built tree"
set ::clock_tree_built 1
read_constraints constraints/func.sdc
free_scan_enable
estimate_parasitics -placement
report_corners "after the tree" $timing_report
report_skew "after the tree" $timing_report
write_db $out/4_1_cts_tree.odb

# Repair setup, then hold at both corners, then legalize
step "setup repair"
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
step "hold repair"
repair_timing -hold -hold_margin $cts_hold_margin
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
report_corners "after repair" $timing_report
report_skew "after repair" $timing_report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/4_cts_hold_fast.rpt
report_cells 4_cts

write_db $out/4_cts.odb
