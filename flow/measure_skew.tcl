# Clock skew measurement
if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(FLOW_THREADS)]} {
    set ::env(FLOW_THREADS) 4
}
source [file join [file dirname [info script]] common.tcl]

set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/6_final.odb"}]
set name skew_clk
set clocks {clk aon_clk}
suppress_message STA 1111
suppress_message STA 1140

if {[catch {
    # Read the three corners and the database, unless a case has loaded a copy already
    if {[ord::get_db_block] eq "NULL"} {
        if {![file exists $file]} {
            error "$file not found"
        }
        puts "Measuring clock skew on $file"
        read_stage_corners $file {slow SS typical TT fast FF}
    } else {
        puts "Measuring clock skew on the loaded database"
    }
    set block [ord::get_db_block]

    # Time the functional mode with propagated clocks
    set_parasitics
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Read a SPEF for each corner if all are given, otherwise estimate the wires from the placement
    set corners [sta::scenes]
    set spefs {}
    foreach corner $corners {
        set variable MEASURE_SPEF_[string toupper $corner]
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            dict set spefs $corner $::env($variable)
        }
    }
    if {[dict size $spefs] == [llength $corners]} {
        dict for {corner spef} $spefs {
            if {![file exists $spef]} {
                error "$spef not found"
            }
            puts "parasitics: $spef at $corner"
            tee -variable log [list read_spef -corner $corner $spef]
            set warnings [regexp -all {\[(WARNING|ERROR) STA-\d+\]} $log]
            if {$warnings} {
                error "$spef: $warnings warnings, so it does not match the database"
            }
        }
    } elseif {[dict size $spefs] == 0} {
        puts "parasitics: estimated from the placement"
        estimate_parasitics -placement
    } else {
        error "a SPEF for some corners only; give MEASURE_SPEF_[join [lmap corner $corners {string toupper $corner}] {, MEASURE_SPEF_}] together"
    }

    # Collect the sinks: every register clock pin and every clock pin of a macro.
    # Clock gates end no branch of the tree, so their CLK pins are not sinks and are left out.
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    set macro_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm getNet] eq "NULL"} {
                error "[$iterm getName /] is not connected"
            }
            dict set sinks [$iterm getName /] [get_pins [$iterm getName /]]
            incr macro_pins
        }
    }
    puts "[dict size $sinks] sinks, $macro_pins of them macro clock pins"
    if {$macro_pins == 0 || [dict size $sinks] <= $macro_pins} {
        error "no register or no macro clock pins found"
    }

    # Take each sink's rising arrival, the mean of early and late so that the derates cancel, and keep the extremes
    sta::worst_slack_cmd max
    set unclocked {}
    set extremes {}
    dict for {sink pin} $sinks {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict size $arrivals]} {
            lappend unclocked $sink
        }
        dict for {clock times} $arrivals {
            dict for {corner time} $times {
                set time [sta::time_sta_ui $time]
                if {![dict exists $extremes $clock $corner]} {
                    dict set extremes $clock $corner [list $time $sink $time $sink]
                    continue
                }
                lassign [dict get $extremes $clock $corner] early early_sink late late_sink
                if {$time < $early} {
                    set early $time
                    set early_sink $sink
                }
                if {$time > $late} {
                    set late $time
                    set late_sink $sink
                }
                dict set extremes $clock $corner [list $early $early_sink $late $late_sink]
            }
        }
    }

    # Report the spread of each clock at each corner; clk is held to the target, aon_clk is shown alone
    set reasons {}
    foreach clock $clocks {
        foreach corner $corners {
            if {![dict exists $extremes $clock $corner]} {
                error "no rising $clock arrival at the $corner corner"
            }
            lassign [dict get $extremes $clock $corner] early early_sink late late_sink
            set spread [expr {$late - $early}]
            puts [format "%-7s %-4s earliest %7.1f ps at %s" $clock $corner $early $early_sink]
            puts [format "%-7s %-4s latest   %7.1f ps at %s" $clock $corner $late $late_sink]
            puts [format "FIGURE skew_%s_%s %.1f" $clock $corner $spread]
            if {$clock eq "clk" && $spread > $cts_skew_target} {
                lappend reasons [format "%s %.1f ps at %s, over %d ps (latest %s)" $clock $spread $corner $cts_skew_target $late_sink]
            }
        }
    }
    if {[llength $unclocked]} {
        lappend reasons "[llength $unclocked] sinks without a rising clock arrival, such as [lindex $unclocked 0]"
    }
    if {[llength $reasons]} {
        error [join $reasons "; "]
    }
} reason]} {
    puts "FAIL $name: $reason"
    error "$name: $reason"
}
puts "PASS $name"
