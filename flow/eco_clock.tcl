# Clock flavor swaps on the routed database

# Return the path end with the least slack over every group
proc eco_worst_end {min_max scene} {
    set worst ""
    foreach end [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Return the clock cells from a register's clock pin up to the clock port, leaf first
proc eco_clock_chain {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        lappend chain $cell
        set iterm [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    }
    return $chain
}

# Return the launching and capturing registers of a path end
proc eco_end_registers {end} {
    set capture [[sta::sta_to_db_pin [$end pin]] getInst]
    set launch ""
    foreach pin [lrange [[$end path] pins] 1 end] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && [[$db_pin getMTerm] getName] eq "CLK"} {
            set launch [$db_pin getInst]
            break
        }
    }
    return [list $launch $capture]
}

proc eco_faster_master {inst} {
    set master [[$inst getMaster] getName]
    foreach {from to} {R L L SL} {
        if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
            return ${base}_ASAP7_75t_$to
        }
    }
    return ""
}

proc eco_set_master {inst master} {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $master
    $inst setDoNotTouch $keep
}

proc eco_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Speed up the tree's late branches by flavor, one cell a round: on the worst setup path a clock cell that
# only the launching register sees, on the worst hold path one that only the capturing register sees.
# Each round takes the candidate that helps most, and none that pulls the other check under its floor.
proc eco_clock_swap {setup_target hold_target rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [eco_slacks] setup hold
        if {$setup < $setup_target} {
            set goal setup
            lassign [eco_end_registers [eco_worst_end max slow]] launch capture
            set side [eco_clock_chain $launch]
            set other [eco_clock_chain $capture]
        } elseif {$hold < $hold_target} {
            set goal hold
            set end [eco_worst_end min slow]
            set fast_end [eco_worst_end min fast]
            if {[$fast_end slack] < [$end slack]} {
                set end $fast_end
            }
            lassign [eco_end_registers $end] launch capture
            set side [eco_clock_chain $capture]
            set other [eco_clock_chain $launch]
        } else {
            break
        }
        set best ""
        set best_gain 0.2
        foreach inst $side {
            if {$inst in $other} continue
            set master [eco_faster_master $inst]
            if {$master eq ""} continue
            set old [[$inst getMaster] getName]
            eco_set_master $inst $master
            lassign [eco_slacks] trial_setup trial_hold
            eco_set_master $inst $old
            if {$goal eq "setup"} {
                set gain [expr {$trial_setup - $setup}]
                set kept [expr {$trial_hold >= min($hold, $hold_target)}]
            } else {
                set gain [expr {$trial_hold - $hold}]
                set kept [expr {$trial_setup >= min($setup, $setup_target)}]
            }
            if {$kept && $gain > $best_gain} {
                set best [list $inst $master $old]
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            puts "Clock swap round $round ($goal): no cell helps"
            break
        }
        lassign $best inst master old
        eco_set_master $inst $master
        incr swapped
        lassign [eco_slacks] setup hold
        puts [format "Clock swap round %d (%s): %s %s -> %s, setup %.1f ps, hold %.1f ps" $round $goal [$inst getName] $old $master $setup $hold]
    }
    return $swapped
}
