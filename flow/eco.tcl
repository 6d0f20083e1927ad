# Timing ECO on the routed database
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

suppress_message STA 1111
suppress_message STA 1140
read_stage_corners $out/5_route.odb
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set timing_report $reports/5_2_eco_timing.txt
file delete $timing_report

# Time the routed wires at each corner from a SPEF, as sign-off does. The SPEF comes from a separate
# session, since extraction drops the router's patches from the database in memory.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_and_read {db name} {
    global out extract_script
    set log $::env(FLOW_OUT)/logs/$name.extract.log
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$out/$name.spef openroad -no_init -no_splash -exit $extract_script >& $log
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$name.spef
    }
}
step "extraction"
extract_and_read $out/5_route.odb 5_2_eco_routed
report_corners "routed"

# Swap cells on failing setup paths to faster flavors. A flavor swap keeps the cell's footprint and pins,
# so the routing stands as it is. Pessimism removal is off while repairing, as after the tree.
step "flavor swap"
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set sta_crpr_enabled 0
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $eco_repair_passes
set sta_crpr_enabled 1
report_corners "after flavor swap"

# Swap clock cells of the late branches to faster flavors where setup or hold still misses its target, in ps
# at the worst corner. The routed tree spreads wider than the built one, and a long path can then start on a
# later branch than it ends on by more than the data cells' flavors give back.
step "clock flavor swap"
set clock_setup_target 10
set clock_hold_target 5
puts "Clock flavor swaps: [eco_clock_swap $clock_setup_target $clock_hold_target 40]"
report_corners "after clock flavor swap"
set swap_file [open $out/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $swap_file [list $name [[$inst getMaster] getName]]
    }
}
close $swap_file

# Delay the endpoints still short of hold on the extracted wires, then route the touched nets again
step "hold fix"
set plan [hold_fix_plan $hold_fix_margin $hold_fix_step $hold_fix_setup_reserve]

# New cells are left out unless FLOW_ECO_CELLS=1. With them, the detailed route of the ECO stopped on a
# pin left without an access point (DRT-1231), even with the nets of 21,850 neighbouring cells routed again,
# so by default the ECO swaps flavors alone and hold is closed at global route.
if {!([info exists ::env(FLOW_ECO_CELLS)] && $::env(FLOW_ECO_CELLS))} {
    puts "New cells left out: [dict size $plan] hold endpoints stay as they are"
    set plan {}
}

if {[dict size $plan]} {
    set touched {}
    dict for {name entry} $plan {
        dict set touched [[sta::sta_to_db_pin [lindex $entry 0]] getNet] 1
    }
    remove_fillers
    # Lock every placed cell, so that legalization moves only the new cells and no routed pin
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    global_connect
    set hold_fix_added {}
    puts "Hold fix: [hold_fix_apply $plan $hold_fix_buffer] buffers"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name entry} $plan {
        dict set touched [[sta::sta_to_db_pin [lindex $entry 0]] getNet] 1
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # Route the nets of each new cell's neighbours again too. With their wires kept, the router found no
    # access point on a neighbour's pin that the new cell had crowded (DRT-1231).
    set new_cells $hold_fix_added
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($eco_neighbour_reach * $dbu)}]
    set bin [expr {2 * $dbu}]
    array unset cells_at
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            lappend cells_at([$box yMin],$x) $inst
        }
    }
    set neighbours {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
            for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
                if {![info exists cells_at($y,$x)]} continue
                foreach other $cells_at($y,$x) {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
                        dict set neighbours $other 1
                    }
                }
            }
        }
    }
    set rerouted 0
    foreach inst [concat $new_cells [dict keys $neighbours]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "[llength $new_cells] new cells, [dict size $neighbours] cells beside them, $rerouted more nets to route again"
}
if {[dict size $plan]} {
    global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
    set violations [expr {[file exists $reports/5_2_eco_drc.rpt] ? [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/5_2_eco_drc.rpt]]] : 0}]
    puts "ECO detailed route left $violations violations"
    if {$violations > 0} {
        write_db $out/5_2_eco_failed.odb
        error "ECO detailed route left $violations violations"
    }
    set antenna_violations [check_antennas -report_file $reports/5_2_eco_antenna.rpt]
    if {$antenna_violations > 0} {
        error "$antenna_violations antenna violations after the ECO"
    }
}

# Every cell must still be legal
if {[catch {check_placement -verbose -report_file_name $reports/5_2_eco_check.rpt} message]} {
    error "check_placement: $message"
}
report_cells 5_2_eco

# With new cells this session's database is the result; with swaps alone a fresh copy of the routed
# database takes them, since this session has dropped the swapped cells' wires
if {[dict size $plan]} {
    write_db $out/5_2_eco.odb
} else {
    set log $::env(FLOW_OUT)/logs/5_2_eco_swap.log
    exec env ECO_SWAPS=$out/5_2_eco_swaps.txt FLOW_OUT=$::env(FLOW_OUT) FLOW_THREADS=$::env(FLOW_THREADS) \
        openroad -no_init -no_splash -exit [file join [file dirname $extract_script] eco_swap.tcl] >& $log
    puts [exec grep Applied $log]
}

# Time the result on its own extraction
step "extraction of the result"
extract_and_read $out/5_2_eco.odb 5_2_eco
report_corners "after the ECO"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/5_2_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew net} -digits 1 > $reports/5_2_eco_hold_fast.rpt
