# Hold fixing by endpoint
#
# repair_timing times hold without clock reconvergence pessimism removal and without the derate on the clock
# network, so endpoints whose clock branches part early are left short. These procedures read the real
# analysis, with both, and delay each such endpoint's input by a chain of buffers.

# Return {name {pin buffers}} for every hold endpoint short of the margin at either corner. A register file's
# input pin is held to macro_margin instead, when it is given.
# find_timing_paths takes its slack bound in the library's time unit (ps), not in seconds.
proc hold_fix_plan {margin step_ps setup_reserve {macro_margin ""}} {
    if {$macro_margin eq ""} {
        set macro_margin $margin
    }
    set plan {}
    foreach scene {fast slow} {
        set step [dict get $step_ps $scene]
        foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {max($margin, $macro_margin)}]] {
            set pin [get_property $path_end endpoint]
            if {[get_property $pin is_port]} continue
            set slack [sta::time_sta_ui [$path_end slack]]
            set target [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? $macro_margin : $margin}]
            if {$slack >= $target} continue
            set count [expr {int(ceil(($target - $slack) / $step))}]
            set name [get_full_name $pin]
            if {![dict exists $plan $name] || [lindex [dict get $plan $name] 1] < $count} {
                dict set plan $name [list $pin $count]
            }
        }
    }

    # Leave out any endpoint whose setup slack cannot take the chain
    set kept {}
    set dropped 0
    dict for {name entry} $plan {
        lassign $entry pin count
        set setup [sta::time_sta_ui [get_property $pin slack_max]]
        if {$setup < $count * [dict get $step_ps slow] + $setup_reserve} {
            incr dropped
            continue
        }
        dict set kept $name $entry
    }
    puts "Hold fix: [dict size $kept] endpoints to delay, $dropped left for want of setup slack"
    return $kept
}

# Put the planned chains in front of each endpoint, and keep this session's new buffers in hold_fix_added.
# insert_buffer makes the name unique by a suffix, so each new buffer is found as the driver of its load pin.
proc hold_fix_apply {plan buffer_cell} {
    global hold_fix_index hold_fix_added
    if {![info exists hold_fix_index]} {
        set hold_fix_index 0
    }
    set added 0
    dict for {name entry} $plan {
        lassign $entry pin count
        for {set index 0} {$index < $count} {incr index} {
            incr hold_fix_index
            insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
                -buffer_name hold_fix_$hold_fix_index -net_name hold_fix_net_$hold_fix_index
            set net [[sta::sta_to_db_pin $pin] getNet]
            set buffer [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            if {$buffer eq "" || ![string match hold_fix_* [$buffer getName]]} {
                error "hold fix: no new buffer drives $name"
            }
            lappend hold_fix_added $buffer
            incr added
        }
    }
    return $added
}
