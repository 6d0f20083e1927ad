# Scan chain stitching
source [file join [file dirname [info script]] common.tcl]

read_stage $out/3_place.odb
set_parasitics
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the synchronizer instances, whose flops must stay out of the chains
set file [open $out/1_synth_sync.txt]
set sync_paths [split [string trim [read $file]] \n]
close $file
proc in_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach path $::sync_paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# Return the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne {} || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set input [$inst findITerm A]
        } else {
            error "clock net [$net getName] is driven by $master [$inst getName]"
        }
        set root [clock_root [$input getNet]]
    }
    set clock_root_of($net) $root
    return $root
}

# Sort the scan flops by clock; any other clock or a scan flop inside a synchronizer stops the stage
step "scan flops by clock"
set flops [dict create $scan_core_clock {} $scan_aon_clock {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[in_synchronizer [$inst getName]]} {
        error "[$inst getName] is a synchronizer flop with a scan input"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "[$inst getName] is clocked from '$root', not $scan_core_clock or $scan_aon_clock"
    }
    dict lappend flops $root $inst
}
puts "Scan flops: [llength [dict get $flops $scan_core_clock]] on $scan_core_clock, [llength [dict get $flops $scan_aon_clock]] on $scan_aon_clock"

# Order flops along a serpentine of row stripes, west to east on even stripes and east to west on odd ones
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stripe [expr {$scan_stripe_rows * $row_height}]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $::stripe}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut the core flops into equal runs, one a chain, and give the always-on flops their own chain
set ordered [serpentine [dict get $flops $scan_core_clock]]
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    lappend chains $chain $scan_core_clock [lrange $ordered $first $last]
}
lappend chains $scan_aon_chain $scan_aon_clock [serpentine [dict get $flops $scan_aon_clock]]

# Return a flop's output net, creating one for an unused output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Add a port buffer next to its pin
proc port_buffer {name port input output} {
    global block db dbu scan_port_buffer
    set inst [odb::dbInst_create $block [$db findMaster $scan_port_buffer] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$pin xMax], [$core xMin])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Find one bit of a bus port, whether the netlist keeps the bus or names each bit
proc bus_port {name bit} {
    foreach candidate [list "$name\[$bit\]" "$name\\\[$bit\\\]"] {
        set port [$::block findBTerm $candidate]
        if {$port ne "NULL"} {
            return $port
        }
    }
    return NULL
}

# Free the scan outputs from the shared tie, whose other loads keep it
step "stitching"
set tied [[bus_port scan_out 0] getNet]
$tied rename scan_out_tie
set scan_in_tie [$block findNet scan_in_tie]

# Stitch each chain from its scan input through its flops to its scan output
set record [open $out/scan_chains.txt w]
puts $record "# chain clock scan_in scan_out length inverting"
set lengths {}
foreach {chain clock insts} $chains {
    set in_port [bus_port scan_in $chain]
    set out_port [bus_port scan_out $chain]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [llength $insts] == 0} {
        error "chain $chain: missing port or no flops"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $in_net
    }
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    port_buffer scan_in_buffer_$chain $in_port $in_net $previous
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $scan_in_tie} {
            error "[$inst getName]: scan input not on the tie"
        }
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }
    $out_port disconnect
    set out_net [odb::dbNet_create $block [$out_port getName]]
    $out_port connect $out_net
    port_buffer scan_out_buffer_$chain $out_port $previous $out_net

    # SDFHx* has QN only, so a chain inverts once per flop
    set length [llength $insts]
    puts $record [format "%d %s scan_in\[%d\] scan_out\[%d\] %d %d" $chain $clock $chain $chain $length [expr {$length % 2}]]
    lappend lengths $length
}
close $record

# Remove the scan input tie, which must have no loads left
if {[llength [$scan_in_tie getITerms]] != 1} {
    error "scan_in_tie still has [expr {[llength [$scan_in_tie getITerms]] - 1}] loads"
}
odb::dbInst_destroy [$block findInst scan_in_tie]
odb::dbNet_destroy $scan_in_tie
puts "Stitched [llength $lengths] chains, [tcl::mathop::+ {*}$lengths] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# Check every chain by walking it back from its scan output
step "chain check"
foreach {chain clock insts} $chains {
    set net [[[bus_port scan_out $chain] getNet] getName]
    set walked 0
    set net [$block findNet $net]
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[clock_root [[$driver findITerm CLK] getNet]] ne $clock} {
                error "chain $chain mixes clocks at [$driver getName]"
            }
            incr walked
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "chain $chain: $master [$driver getName] on the chain"
        }
    }
    if {$walked != [llength $insts] || [lindex [$net getBTerms] 0] eq "" || [lindex [$net getBTerms] 0] ne [bus_port scan_in $chain]} {
        error "chain $chain: walked $walked flops back to [$net getName], expected [llength $insts] and its scan input"
    }
}

# Buffer the scan enable and the long port wires with the enable free, then legalize
step "repair and legalization"
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
set failures [check_supplies]
if {[llength $failures]} {
    error "[llength $failures] supply checks failed: [lrange $failures 0 4]"
}
if {[catch {check_placement -verbose -report_file_name $reports/3_scan_stitch_check.rpt} message]} {
    error "check_placement: $message"
}

# Report scan wire length by chain, from the placed pins
set report [open $reports/3_scan_stitch.txt w]
puts $report [format "%5s %-8s %7s %12s" chain clock flops length_um]
foreach {chain clock insts} $chains {
    set wire 0
    set last {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$last ne {}} {
            set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
    }
    puts $report [format "%5d %-8s %7d %12.1f" $chain $clock [llength $insts] [expr {$wire / double($dbu)}]]
}
close $report
puts [exec cat $reports/3_scan_stitch.txt]
report_cells 3_scan_stitch

write_db $out/3_scan_stitch.odb
