# Root-gate enable paths
if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(FLOW_THREADS)]} {
    set ::env(FLOW_THREADS) 4
}
source [file join [file dirname [info script]] common.tcl]

set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/3_place.odb"}]
if {![file exists $file]} {
    error "$file not found"
}
puts "Timing the root-gate enables on $file at SS"
read_stage $file
set_parasitics
read_constraints constraints/func.sdc
estimate_parasitics -placement

# Budget the tree as placement does, or with another root-gate budget for a what-if
if {[info exists ::env(ROOT_GATE_LATENCY)]} {
    set root_gate_latency $::env(ROOT_GATE_LATENCY)
}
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
if {[llength $root_gate_pins] != 4} {
    error "found [llength $root_gate_pins] root gates, expected 4"
}

# Report the worst path to each root gate's enable
set failures 0
foreach pin $root_gate_pins {
    set gate [get_full_name [get_cells -of_objects $pin]]
    set enable [get_pins $gate/ENA]
    set paths [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $gate/ENA: no timed path"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "root_enable %-28s slack %7.1f ps from %s" [string map {\\ {}} $gate] $slack [string map {\\ {}} $start]]
    report_checks -to $enable -path_delay max -format full -fields {fanout cap slew}
    if {$slack < 0} {
        incr failures
    }
}
if {$failures} {
    error "$failures root-gate enables miss setup"
}
puts "PASS root-gate enables meet setup at SS"
