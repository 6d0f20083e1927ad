# Clock gating measurement
source [file join [file dirname [info script]] settings.tcl]

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/6_final.odb"}]
set name clock_gating
set clock_port clk
set gated_min_pct 92.0

# Return {source gates} for a clock net: the port or the cell where the trace back through buffers, inverters
# and clock gates ends, and the number of gates passed on the way
proc clock_source {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set found [list "undriven [$net getName]" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [list "port [$bterm getName]" 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[string match ICG* $master]} {
            set clock [$inst findITerm CLK]
            if {[$clock getNet] eq "NULL"} {
                set found [list "unconnected [$inst getName]/CLK" 1]
            } else {
                lassign [clock_source [$clock getNet]] origin gates
                set found [list $origin [expr {$gates + 1}]]
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set found [clock_source [[lindex $inputs 0] getNet]]
        } else {
            set found [list "cell $master" 0]
        }
    }
    set source_of($net) $found
    return $found
}

if {[catch {
    # Read the database, unless a case has loaded a copy already
    if {[ord::get_db_block] eq "NULL"} {
        if {![file exists $file]} {
            error "$file not found"
        }
        puts "Measuring clock gating on $file"
        read_db $file
    } else {
        puts "Measuring clock gating on the loaded database"
    }
    set block [ord::get_db_block]
    if {[$block findBTerm $clock_port] eq "NULL"} {
        error "no $clock_port port"
    }

    # Trace every flop's clock pin back to its source
    # A flop is a standard cell with a clock pin; the gates' own latches are left out.
    set flops 0
    set gated 0
    set sources {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock $iterm
            }
        }
        if {$clock eq ""} continue
        incr flops
        if {[$clock getNet] eq "NULL"} {
            dict incr sources "unconnected clock pin"
            continue
        }
        lassign [clock_source [$clock getNet]] origin gates
        set key [expr {$gates ? "$origin, behind a gate" : "$origin, ungated"}]
        dict incr sources $key
        if {$gates && $origin eq "port $clock_port"} {
            incr gated
        }
    }

    # Report the flops by clock source
    puts "flops by clock source:"
    foreach key [lsort [dict keys $sources]] {
        puts [format "  %7d  %s" [dict get $sources $key] $key]
    }
    if {$flops == 0} {
        error "no flops"
    }
    set share [expr {100.0 * $gated / $flops}]
    puts "$gated of $flops flops behind a clock gate from $clock_port"
    puts [format "FIGURE %s %.2f" $name $share]
    if {$share < $gated_min_pct} {
        error [format "%.2f%% of flops (%d of %d) behind a clock gate, under %.0f%%" $share $gated $flops $gated_min_pct]
    }
} reason]} {
    puts "FAIL $name: $reason"
    error "$name: $reason"
}
puts "PASS $name"
