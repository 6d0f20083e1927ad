# Timing model of one corner in functional mode
source [file join [file dirname [info script]] handoff_setup.tcl]

# Load this corner alone. With several corners loaded, the fast model takes the slow clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
set handoff_sdc $handoff/${design_top}_func.sdc
set raw $handoff/work/model_$corner.lib
set late $handoff/${design_top}_$corner.lib
set early $handoff/${design_top}_${corner}_early.lib

read_corners [list $corner]
read_corner_spefs [list $corner]

# Read the hand-off SDC without driving cells and derates. A driving cell on the clock port would be counted
# into every arc, and the integrating analysis applies its own derates.
step "constraints"
set model_sdc $handoff/work/model_$corner.sdc
set rules {
    create_clock keep set_propagated_clock keep set_clock_uncertainty keep set_case_analysis keep set_load keep
    set keep set_input_delay keep set_output_delay keep set_max_delay keep set_false_path keep
    set_driving_cell drop set_timing_derate drop
}
puts "Dropped [filter_sdc $handoff_sdc $model_sdc $rules] lines of driving cells and derates"
read_constraints $model_sdc

step "model"
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $raw

# Measure the clock arrivals that the budgets count from, under the model's conditions
step "arrivals"
set facts [open $handoff/work/model_$corner.txt w]
puts $facts "corner $corner"
foreach clock [all_clocks] {
    puts $facts "clock [get_name $clock] [get_full_name [get_property $clock sources]]"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $facts [format "die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
source /opt/signoff/sdc.tcl
set input [open $handoff_sdc]
set references [regexp -all -inline -- {-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $input]]
close $input
if {![llength $references]} {
    error "$handoff_sdc names no reference register"
}
foreach {match clock pattern} $references {
    set pin [get_pins $pattern]
    if {[llength $pin] != 1} {
        error "$handoff_sdc: reference pin $pattern matches [llength $pin] pins"
    }
    set mean [mean_clock_arrival $clock]
    set at_pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set at_pin [sta::time_sta_ui [lindex [dict values $at_pin] 0]]
    puts $facts [format "arrival %s %.3f %s %.3f" $clock $mean [get_full_name $pin] $at_pin]
    puts [format "%s: mean arrival %.1f ps, reference %s at %.1f ps" $clock $mean [get_full_name $pin] $at_pin]
}

# Time each output at every load of the model's tables, latest and earliest. The model takes each output's delay
# from its driver's own table, which leaves out the wire from the driver to the pin (30 ps on link_valid at SS),
# and OpenSTA writes the latest delay only.
# A load set after timing is timed on the old load's reduced wires, so the output nets' SPEF is read again at each load.
step "outputs"
set output_spef $handoff/work/outputs_$corner.spef
puts [exec python3 [file join [file dirname [info script]] handoff_spef.py] $handoff/${design_top}_$corner.spef $output_spef]
set input [open $raw]
set templates [regexp -all -inline {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} [read $input]]
close $input
set loads [lsort -unique [lmap {match index} $templates {string map {, { }} $index}]]
if {[llength $loads] != 1} {
    error "$raw: [llength $loads] different load indexes"
}
set loads [lindex $loads 0]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $output_spef
    sta::find_requireds
    foreach port [all_outputs] {
        set vertex [lindex [[port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {max min} {
                set found {}
                set pattern [format {^\d+ \S+ [v^]%s (\S+) ([v^]) } $side]
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    # Paths from the inputs' budgets are no arcs of the model
                    if {[regexp {\minput\M} $tag]} continue
                    if {![regexp $pattern $tag -> clock edge] || $clock ni $clocks} continue
                    set key [expr {$edge eq "v" ? "fall_$clock" : $clock}]
                    set arrival [sta::time_sta_ui [$path arrival]]
                    if {![dict exists $found $key]} {
                        dict set found $key $arrival
                    } elseif {$side eq "max"} {
                        dict set found $key [expr {max($arrival, [dict get $found $key])}]
                    } else {
                        dict set found $key [expr {min($arrival, [dict get $found $key])}]
                    }
                }
                $paths finish
                set slew [sta::time_sta_ui [$vertex slew $rf $side]]
                dict for {key arrival} $found {
                    puts $facts [format "output %s %s %s %s %s %.5f %.5f" [get_full_name $port] $key $rf $side $load $arrival $slew]
                }
            }
        }
    }
}
puts $facts "end"
close $facts

# Write the late and the early model with the timed outputs, the supplies' pg_pins, the die's area and the header
step "finish"
puts [exec python3 [file join [file dirname [info script]] handoff_lib.py] $raw $handoff/work/model_$corner.txt $late $early]
puts "Wrote $late and $early"
