# Placement
source [file join [file dirname [info script]] common.tcl]

read_stage $out/2_3_pdn.odb
set_parasitics
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# Budget the tree below each clock gate, so that the gate enables are timed against the clock they will see.
# A pin latency in OpenSTA also reaches the registers below the pin, so those are set back to zero.
set gate_pins {}
set root_gate_pins {}
foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} continue
    if {[string match $root_gate_pattern [get_full_name $cell]]} {
        lappend root_gate_pins $pin
    } else {
        lappend gate_pins $pin
    }
}
set_clock_latency 0 [sta::all_registers -clock_pins]
set_clock_latency -$gate_latency $gate_pins
set_clock_latency -$root_gate_latency $root_gate_pins
puts "Clock gate budgets: [llength $gate_pins] leaf gates at -$gate_latency ps, [llength $root_gate_pins] root gates at -$root_gate_latency ps"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take out the buffers that ABC added for its own delay model, and buffer the ports.
# Until timing repair, buffers come in the default flavor only.
step "buffers and ports"
set_dont_use $dont_use_cells
set fast_buffers [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}]
set_dont_use $fast_buffers
remove_buffers
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer_cell 0]

# Place for timing with ideal clocks
step "global placement"
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Give every group of nearby tie loads its own tie. Synthesis leaves one high tie for the register files'
# write masks and the synchronizers' sets (784 loads), which repair_design does not split.
# The scan inputs' tie stays whole, since scan stitching takes its loads.
step "tie split"
split_ties $tie_fanout {scan_in_tie}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
step "design repair and legalization"
repair_design
detailed_placement
estimate_parasitics -placement

# Connect the supplies of the new cells, and check the supplies, the macros and the constraints
step "checks"
global_connect
set failures [concat [check_supplies] [check_macros] [check_constrained]]
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/3_place_unconstrained.rpt

# Stop on any failed check before the long repair
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    write_db $out/3_place_failed.odb
    error "[llength $failures] placement checks failed"
}

# Give timing repair the faster flavors, then legalize again
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
set slack_before [ps [sta::worst_slack_cmd max]]
set tns_before [ps [sta::total_negative_slack_cmd max]]
report_cells 3_place_repair_design
if {$place_repair_tns > 0} {
    step "timing repair from $slack_before ps"
    unset_dont_use $fast_buffers
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns -max_passes $place_repair_passes
    detailed_placement
    estimate_parasitics -placement
}
if {[catch {check_placement -verbose -report_file_name $reports/3_place_check.rpt} message]} {
    error "check_placement: $message"
}

# Connect and check the supplies of the repair buffers
global_connect
set failures [check_supplies]
if {[llength $failures]} {
    error "[llength $failures] supply checks failed after timing repair: [lrange $failures 0 4]"
}

# Check that every cell's centre lies within the tap distance of a tap in its own row
step "tap distance"
set tap_limit [expr {round($tap_max_distance * $dbu)}]
set taps {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$inst getMaster] getName] eq $tap_cell} {
        dict lappend taps [$box yMin] $centre
    } else {
        dict lappend cells [$box yMin] $centre
    }
}
set far 0
dict for {y centres} $cells {
    set row_taps [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    foreach centre $centres {
        set nearest [expr {$tap_limit + 1}]
        foreach tap $row_taps {
            set nearest [expr {min($nearest, abs($centre - $tap))}]
        }
        if {$nearest > $tap_limit} {
            incr far
        }
    }
}
if {$far} {
    error "$far cells lie over $tap_max_distance um from a tap in their row"
}

# Report timing at the slow corner with ideal clocks, the 20 worst endpoints first
step "reports"
set timing [open $reports/3_place_timing.txt w]
puts $timing "worst setup slack after design repair $slack_before ps, total negative slack $tns_before ps"
puts $timing "worst setup slack [ps [sta::worst_slack_cmd max]] ps"
puts $timing "total negative slack [ps [sta::total_negative_slack_cmd max]] ps"
puts $timing "worst hold slack [ps [sta::worst_slack_cmd min]] ps"
puts $timing ""
puts $timing [format "%8s %6s %8s  %s" slack levels arrival "startpoint -> endpoint"]
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 19] {
    set pins [[$path_end path] pins]
    set levels [llength [lsearch -all [lmap pin $pins {get_property $pin direction}] output]]
    puts $timing [format "%8s %6d %8s  %s -> %s" [ps [$path_end slack]] [expr {$levels - 1}] [ps [$path_end data_arrival_time]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/3_place_paths.rpt
report_cells 3_place
puts [exec cat $reports/3_place_timing.txt]

# Draw the layout, shrunk from a size at which the cells show, and the placement density with the cells hidden
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/3_place_layout_full.png
exec klayout -b -rd source=$reports/3_place_layout_full.png -rd target=$reports/3_place_layout.png -rd width=600 -r flow/shrink_image.py
file delete $reports/3_place_layout_full.png
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/* false} -display_option {{Heat Maps/Placement Density} true} $reports/3_place_density.png
gui::dump_heatmap Placement $reports/3_place_density.csv

write_db $out/3_place.odb
