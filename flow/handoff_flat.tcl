# Flat port timing of one corner, for the hand-off check
source [file join [file dirname [info script]] handoff_setup.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_sdc $handoff/${design_top}_func.sdc
file mkdir $handoff/check
set target $handoff/check/flat_$corner.txt
set load 10

read_corners [list $corner]
read_corner_spefs [list $corner]

# Keep the clocks, case analysis and the reset's hold exception of the hand-off SDC. Budgets, crossing bounds,
# drivers, derates and uncertainty go, so that each port is timed as the model states it.
step "constraints"
set flat_sdc $handoff/check/flat_$corner.sdc
set rules {
    create_clock keep set_propagated_clock keep set_case_analysis keep set keep
    set_false_path {{-hold -from \[get_ports } keep {-from \[get_clocks } drop}
    set_driving_cell drop set_timing_derate drop set_clock_uncertainty drop set_load drop
    set_input_delay drop set_output_delay drop set_max_delay drop
}
puts "Dropped [filter_sdc $handoff_sdc $flat_sdc $rules] lines"
read_constraints $flat_sdc

# Run a constraint command and stop on any warning, as for the SDC
proc constrain {args} {
    tee -variable log -quiet $args
    if {[regexp -line {^.*\[(WARNING|ERROR) STA-\d+\].*$} $log line]} {
        error "[lindex $args 0]: $line"
    }
}
constrain set_load $load [all_outputs]
constrain set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]

set output [open $target w]
puts $output "corner $corner"
puts $output "load_ff $load"
foreach clock [all_clocks] {
    puts $output [format "clock %s %s %.3f" [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]]
}

# Record each clock's mean arrival at its registers
source /opt/signoff/sdc.tcl
foreach clock $clocks {
    puts $output [format "mean_arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}

# Return a dict from {clock rise|fall max|min} to ps over the paths at a port's pin: the latest or earliest arrival,
# or the worst slack. A path launched on a falling clock edge goes under the clock's name with a "fall_" prefix.
proc port_paths {port field} {
    set vertex [lindex [[port_pin $port] vertices] 0]
    set found {}
    foreach rf {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock edge]} continue
                if {$clock ni $::clocks} continue
                if {$edge eq "v"} {
                    set clock fall_$clock
                }
                set value [$path $field]
                # Skip the unconstrained paths, whose slack is infinite
                if {abs($value) > 1e-3} continue
                set value [sta::time_sta_ui $value]
                set key [list $clock $rf $side]
                if {![dict exists $found $key]} {
                    dict set found $key $value
                } elseif {$field eq "arrival" && $side eq "max"} {
                    dict set found $key [expr {max($value, [dict get $found $key])}]
                } else {
                    dict set found $key [expr {min($value, [dict get $found $key])}]
                }
            }
            $paths finish
        }
    }
    return $found
}

# Time every output from the clock edge at its port, with no input clocked
step "outputs"
foreach clock $clocks {
    constrain set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
sta::find_requireds
set outputs 0
foreach port [all_outputs] {
    dict for {key value} [port_paths $port arrival] {
        lassign $key clock rf side
        puts $output [format "output %s %s %s %s %.3f" [get_full_name $port] $clock $rf $side $value]
    }
    incr outputs
}
foreach clock $clocks {
    constrain unset_output_delay -clock $clock [all_outputs]
}

# Time every data input from the clock edge at its port. The setup arc is the capture edge less the slack,
# and the hold arc the negated hold slack.
step "inputs"
foreach clock $clocks {
    constrain set_input_delay 0 -clock $clock -add_delay $data_inputs
}
sta::find_requireds
set inputs 0
foreach port $data_inputs {
    dict for {key slack} [port_paths $port slack] {
        lassign $key clock rf side
        if {$side eq "max"} {
            set period [get_property [get_clocks [string map {fall_ {}} $clock]] period]
            puts $output [format "setup %s %s %s %.3f" [get_full_name $port] $clock $rf [expr {$period - $slack}]]
        } else {
            puts $output [format "hold %s %s %s %.3f" [get_full_name $port] $clock $rf [expr {-$slack}]]
        }
    }
    incr inputs
}

# Record any path from an input straight to an output, which would need a combinational arc in the model
set through 0
foreach port [all_outputs] {
    set vertex [lindex [[port_pin $port] vertices] 0]
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\minput (\S+)} [$path tag] -> source]} {
                puts $output [format "through %s %s %s %.3f" $source [get_full_name $port] $rf [sta::time_sta_ui [$path arrival]]]
                incr through
            }
        }
        $paths finish
    }
}

# Record each port's direction, side and layer from the database
step "pins"
set block [ord::get_db_block]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set sides {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side inside
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            }
            dict set sides $side 1
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    puts $output [format "pin %s %s %s %s %s" [$bterm getName] [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] [join [dict keys $sides] ,] [join [dict keys $layers] ,]]
}
puts $output "end"
close $output
puts "Wrote $target: $outputs outputs, $inputs data inputs, $through paths from an input to an output, [llength [$block getBTerms]] pins"
