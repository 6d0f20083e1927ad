# Utilization measurement
source [file join [file dirname [info script]] settings.tcl]

# Pick the stage, its database and its bound
set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "final"}]
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set name utilization_$stage
if {[catch {
    switch $stage {
        floorplan {set default_db $out/2_1_floorplan.odb}
        final {set default_db $out/6_final.odb}
        default {error "stage '$stage' is neither floorplan nor final"}
    }
    set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : $default_db}]

    # Read the database, unless a case has loaded a copy already
    if {[ord::get_db_block] eq "NULL"} {
        if {![file exists $file]} {
            error "$file not found"
        }
        puts "Measuring utilization at $stage on $file"
        read_db $file
    } else {
        puts "Measuring utilization at $stage on the loaded database"
    }
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Sum the areas by kind
    # Taps, fill and decap are counted out, as when the core was sized from the synthesized netlist.
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set counts {cells 0 macros 0 physical 0}
    set areas {cells 0.0 macros 0.0 physical 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set kind physical
        } else {
            set kind cells
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    puts [format "core %.3f um2, %d standard cells %.3f um2, %d macros %.3f um2, %d taps, fill and decap %.3f um2 (not counted)" \
        $core_area [dict get $counts cells] [dict get $areas cells] [dict get $counts macros] [dict get $areas macros] \
        [dict get $counts physical] [dict get $areas physical]]
    if {$core_area <= 0 || [dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
        error "no core area, standard cells or macros to measure"
    }
    set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
    puts [format "with taps, fill and decap %.2f%%" [expr {$utilization + 100.0 * [dict get $areas physical] / $core_area}]]
    puts [format "FIGURE %s %.2f" $name $utilization]

    # Hold the floorplan to its target within one point, and the final layout under the placed limit
    set reason ""
    if {$stage eq "floorplan"} {
        set target [expr {100.0 * $target_utilization}]
        if {abs($utilization - $target) > 1.0} {
            set reason [format "%.2f%% is more than 1 point from the %.0f%% target" $utilization $target]
        }
    } else {
        set limit [expr {100.0 * $utilization_max_placed}]
        if {$utilization >= $limit} {
            set reason [format "%.2f%% is not below the %.0f%% limit" $utilization $limit]
        }
    }
    if {$reason ne ""} {
        error $reason
    }
} reason]} {
    puts "FAIL $name: $reason"
    error "$name: $reason"
}
puts "PASS $name"
