# Clock tree
source [file join [file dirname [info script]] common.tcl]

suppress_message STA 1111
suppress_message STA 1140
read_stage_corners $out/3_scan_stitch.odb
set_parasitics
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use_cells

free_scan_enable
set timing_report $reports/4_1_cts_timing.txt
file delete $timing_report

# Split a list of pins into groups of at most limit pins and span um by halving the longer side of their bounding box
proc split_pins {iterms limit span} {
    if {[llength $iterms] < 2} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $limit && $width + $height <= $span * $::dbu} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_pins [lrange $sorted $half end] $limit $span]]
}

# Return the centre of a group of pins' instances
proc centre {iterms} {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Return the scan-enable net of one of a group's registers, if it is fed from the port through buffers only
proc local_scan_enable {iterms} {
    foreach iterm $iterms {
        set pin [[$iterm getInst] findITerm SE]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while {1} {
            if {$::scan_enable_port in [lmap port [$net getBTerms] {$port getName}]} {
                return [$pin getNet]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    return ""
}

# Give each group of nearby registers its own copy of their leaf clock gate, placed among them, and make every gate strong.
# A single gate for a register bank spread over the entry table sat up to 220 ps of tree above its registers,
# which its enable, the end of the allocation and issue paths, could not afford.
step "leaf clock gate split"
set gate_master [$db findMaster $gate_clone_cell]
set split_gates 0
set clones 0
set local_enables 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match $root_gate_pattern [$inst getName]]} {
        $inst swapMaster $gate_master
        continue
    }
    set output [$inst findITerm GCLK]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    $inst swapMaster $gate_master
    set groups [split_pins $loads $gate_group_size $gate_group_span]
    $inst setLocation {*}[centre [lindex $groups 0]]
    set scan_enable [local_scan_enable [lindex $groups 0]]
    if {$scan_enable ne ""} {
        [$inst findITerm SE] connect $scan_enable
        incr local_enables
    }
    if {[llength $groups] < 2} continue
    incr split_gates
    set index 0
    foreach group [lrange $groups 1 end] {
        set name "[$inst getName]_split[incr index]"
        set clone [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set scan_enable [local_scan_enable $group]
        if {$scan_enable ne ""} {
            [$clone findITerm SE] connect $scan_enable
            incr local_enables
        }
        set clock [odb::dbNet_create $block ${name}_gclk]
        $clock setSigType CLOCK
        [$clone findITerm GCLK] connect $clock
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clock
        }
        $clone setLocation {*}[centre $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "Split $split_gates leaf clock gates, adding $clones copies"
puts "$local_enables leaf gates take scan enable from the net of one of their registers"

# Give the registers that have no leaf gate a leaf buffer for each group of them, so that every register
# sits one cell below the distribution. The tree builder left eight of them on one buffer, 95 um apart.
step "leaf buffers"
set leaf_master [$db findMaster $leaf_buffer_cell]
set leaf_buffers 0
set trunk_nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
    if {[string match $root_gate_pattern [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm GCLK] getNet]
    }
}
foreach net $trunk_nets {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend registers $iterm
    }
    if {![llength $registers]} continue
    foreach group [split_pins $registers $gate_group_size $gate_group_span] {
        set name "[$net getName]_leaf[incr leaf_buffers]"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set clock [odb::dbNet_create $block ${name}_clock]
        $clock setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $clock
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clock
        }
        $buffer setLocation {*}[centre $group]
        $buffer setPlacementStatus PLACED
    }
}
puts "Added $leaf_buffers leaf buffers for registers without a leaf gate"

# Put the root gates, and one buffer for every sink that hangs on clk directly, side by side at the centre
# of the leaf gates. Every branch then leaves the trunk at one point through one cell, and the trees below
# start level, so that delay buffers are needed only for what the trees leave.
step "root cluster"
set leaf_x 0
set leaf_y 0
set leaf_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $root_gate_pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set leaf_x [expr {$leaf_x + $x}]
    set leaf_y [expr {$leaf_y + $y}]
    incr leaf_count
}
set cluster [list [expr {round($leaf_x / $leaf_count)}] [expr {round($leaf_y / $leaf_count)}]]
set clock_net [[$block findBTerm clk] getNet]
set direct_buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] clock_direct_buffer]
set direct_net [odb::dbNet_create $block clk_direct]
$direct_net setSigType CLOCK
set moved 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $root_gate_pattern [$inst getName]]} {
        $inst setLocation {*}$cluster
        continue
    }
    $iterm disconnect
    $iterm connect $direct_net
    incr moved
}
[$direct_buffer findITerm A] connect $clock_net
[$direct_buffer findITerm Y] connect $direct_net
$direct_buffer setLocation {*}$cluster
$direct_buffer setPlacementStatus PLACED
puts [format "Root cluster at (%.1f, %.1f) um; %d direct sinks moved behind clock_direct_buffer" \
    [expr {[lindex $cluster 0] / double($dbu)}] [expr {[lindex $cluster 1] / double($dbu)}] $moved]
global_connect
detailed_placement
estimate_parasitics -placement

# Build a tree on each clock net, with wide buffers and the clock wires estimated on M5.
# A leaf gate drives its group of registers directly.
# Naming every net keeps the builder from balancing the gated branches itself: its delay buffers
# put 13 stages above some leaf gates and 750 ps of latency on the whole tree. The branches are balanced below instead.
step "clock tree synthesis"
set clock_nets [lmap port {clk aon_clk} {[[$block findBTerm $port] getNet] getName}]
lappend clock_nets clk_direct
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > $gate_group_size + 1} {
        lappend clock_nets [$net getName]
    }
}
# Leaf gates and leaf buffers count as macro sinks to the builder, which by default hangs four of them, up to 67 um apart, on one buffer
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_root_buffer -sink_clustering_enable -apply_ndr none -clk_nets $clock_nets \
    -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each register file a clock buffer of its own beside its pins. The tree builder hung twelve clock pins
# of 25 fF on one buffer, whose 440 ps slew put the header macros 270 ps behind it.
step "macro clock buffers"
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [lmap name $macro_clock_pins {$inst findITerm $name}]
    set net [[lindex $pins 0] getNet]
    set name "[$inst getName]_clock_buffer"
    set buffer [odb::dbInst_create $block [$db findMaster $cts_buffer] $name]
    set clock [odb::dbNet_create $block "[$inst getName]_clock"]
    $clock setSigType CLOCK
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            error "[$inst getName]: clock pins on different nets"
        }
        $iterm disconnect
        $iterm connect $clock
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr macro_buffers
}
puts "Added $macro_buffers register-file clock buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Return the buffers of the clock network, one list for each level of nets below the clock ports
proc clock_buffer_levels {} {
    set block [ord::get_db_block]
    set nets [lmap port {clk aon_clk} {[$block findBTerm $port] getNet}]
    set levels {}
    while {[llength $nets]} {
        set buffers {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|ICG)} $master]} continue
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {[$output getNet] eq "NULL"} continue
                if {[string match BUF* $master]} {
                    lappend buffers $inst
                }
                lappend next [$output getNet]
            }
        }
        lappend levels $buffers
        set nets $next
    }
    return $levels
}

# Return a buffer's output slew in ps, the worse of the two corners, which is the slow one
proc output_slew {inst} {
    return [get_property [sta::find_pin [[$inst findITerm Y] getName /]] slew_max]
}

# Return the load on a buffer's output in fF at the slow corner, pins and estimated wire
proc output_load {inst} {
    return [sta::capacitance_sta_ui [sta::Net_capacitance [sta::find_net [[[$inst findITerm Y] getNet] getName]] slow max]]
}

# Give every tree buffer and register-file clock buffer the smallest cell that drives its load within the slew target.
# Levels are sized from the leaves up, so that each buffer sees the input pins of its final loads. Swapping a cell
# drops the estimate of the net at its input, so the wires are estimated again before each level.
step "clock tree sizing"
set tree_masters [list $cts_buffer $cts_root_buffer]
set tree_buffers {}
set sized {}
foreach buffers [lreverse [clock_buffer_levels]] {
    estimate_parasitics -placement
    foreach inst $buffers {
        if {[[$inst getMaster] getName] ni $tree_masters} continue
        set load [output_load $inst]
        foreach cell $cts_size_cells {
            $inst swapMaster [$db findMaster $cell]
            if {[output_slew $inst] <= $cts_max_slew} break
        }
        lappend tree_buffers $inst
        dict lappend sized $cell $load
    }
}
foreach cell $cts_size_cells {
    if {![dict exists $sized $cell]} continue
    set loads [dict get $sized $cell]
    puts [format "%-20s %4d buffers, load %5.1f to %5.1f fF" $cell [llength $loads] \
        [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report the slews that the sizing left, which grow a little as the levels above shrink
set worst 0.0
set over 0
foreach inst $tree_buffers {
    set slew [output_slew $inst]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $cts_max_slew} {
        incr over
    }
}
puts [format "Worst tree buffer output slew %.1f ps at SS; %d buffers over %.0f ps" $worst $over $cts_max_slew]

# Return the late slow-corner arrival in ps at the clock pin of every register and macro, by name without escapes
proc clock_sinks {} {
    sta::worst_slack_cmd max
    set pins [sta::all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::find_pin [$iterm getName /]]
            }
        }
    }
    set sinks {}
    foreach pin $pins {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival clk slow]} {
            dict set sinks [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $arrival clk slow]]
        }
    }
    return $sinks
}

# Walk the tree below a net, recording each sink's arrival and each tree cell's latest sink; return the latest.
# The tree builder's dummy loads drive nothing and are passed over.
proc walk_tree {net} {
    global sinks arrival latest
    set late -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [string map {\\ {}} [$iterm getName /]]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {[$output getNet] eq "NULL"} continue
            set time [walk_tree [$output getNet]]
        } elseif {[dict exists $sinks $name]} {
            set time [dict get $sinks $name]
            dict set arrival $name $time
        } else {
            error "clock net [$net getName] drives $master $name, which is neither a tree cell nor a sink"
        }
        dict set latest $name $time
        set late [expr {max($late, $time)}]
    }
    return $late
}

# Put a chain of delay buffers in front of one input pin
proc delay_pin {iterm count} {
    global block db balance_buffer balance_index
    # Put the chain at the pin, since a register file's clock pins lie far from its origin
    lassign [$iterm getAvgXY] found x y
    set location [expr {$found ? [list $x $y] : [[$iterm getInst] getLocation]}]
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name balance_[incr balance_index]
        set buffer [odb::dbInst_create $block [$db findMaster $balance_buffer] $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
}

# Delay each branch by whole buffers so that its latest sink meets the target, as high in the tree as it will go
proc delay_branches {net target step above} {
    global latest
    set added 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [string map {\\ {}} [$iterm getName /]]
        if {![dict exists $latest $name] || [dict get $latest $name] < -1e8} continue
        set count [expr {int(round(($target - [dict get $latest $name] - $above) / $step))}]
        if {$count > 0} {
            delay_pin $iterm $count
            incr added $count
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            incr added [delay_branches [$output getNet] $target $step [expr {$above + max(0, $count) * $step}]]
        }
    }
    return $added
}

write_db $out/4_1_cts_tree.odb

# Balance the branches below the clk port in a few passes, each sized from the spread that is left
step "branch balancing"
set balance_index 0
set root_net [[$block findBTerm clk] getNet]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sinks [clock_sinks]
    set arrival {}
    set latest {}
    set target [walk_tree $root_net]
    set times [dict values $arrival]
    set early [tcl::mathfunc::min {*}$times]
    puts [format "Balancing pass %d: %d sinks, slow-corner arrival %.1f to %.1f ps" $pass [llength $times] $early $target]
    if {$target - $early <= $balance_tolerance} break
    # Aim at the middle of the tolerance, so that a branch within it gets no buffer
    set added [delay_branches $root_net [expr {$target - $balance_tolerance / 2.0}] $balance_step 0.0]
    puts "Balancing pass $pass: $added delay buffers"
    if {$added == 0} break
    detailed_placement
}
estimate_parasitics -placement

# Keep the timing repairs off the built tree's buffers. Setup repair otherwise swaps them to faster flavors,
# which in a trial took whole branches up to 145 ps early and the skew at SS from 51 to 168 ps.
# The gates stay free, since design repair must be able to buffer their enables. The supplies are connected
# first, because global_connect passes over do-not-touch cells.
global_connect
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "$kept clock tree buffers kept from timing repair"

# Take the port budgets from the built tree
step "constraints on the built tree"
set ::clock_tree_built 1
read_constraints constraints/func.sdc
free_scan_enable
estimate_parasitics -placement
report_corners "after the tree"
report_skew "after the tree"
report_cells 4_1_cts
write_db $out/4_1_cts.odb

