# Flow stage procedures
source [file join [file dirname [info script]] settings.tcl]

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
set flow_start [clock seconds]

# Print a step with the minutes spent so far
proc step {text} {
    puts [format "== %5.1f min  %s" [expr {([clock seconds] - $::flow_start) / 60.0}] $text]
}

# Read the technology, the cells of every flavor and the macros at the slow corner
proc read_platform {} {
    global tech_lef platform_dir lib_dir payload_master header_master vt_default vt_others
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef [cell_lefs [concat $vt_default $vt_others]] {
        read_lef $lef
    }
    read_lef $platform_dir/lef/$payload_master.lef
    read_lef $platform_dir/lef/$header_master.lef
    foreach lib [liberty_files SS [concat $vt_default $vt_others]] {
        read_liberty $lib
    }
    read_liberty [macro_lib $payload_master]
    read_liberty [macro_lib $header_master]
}

# Read a stage's database
proc read_stage {file} {
    read_platform
    read_db $file
}

# Read an SDC and stop on any warning, so that a constraint matching nothing fails the stage
proc read_constraints {file} {
    tee -variable log [list read_sdc $file]
    set warnings [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        foreach {line kind} $warnings {
            puts "FAIL $file: $line"
        }
        error "$file: [expr {[llength $warnings] / 2}] SDC warnings"
    }
}

# Set the layer parasitics and the routing layers
proc set_parasitics {} {
    global platform_dir m8_m9_rc min_signal_layer max_signal_layer min_clock_layer
    source $platform_dir/setRC.tcl
    foreach pair $m8_m9_rc {
        set_layer_rc -layer [lindex $pair 0] -resistance [lindex $pair 1] -capacitance 1e-10
    }
    # Estimate clock wires as M5, where the tree runs, not at the platform's average of all layers
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

# Write cell counts by master, areas and the flavor mix of the standard cells
proc report_cells {stage} {
    global reports slvt_max_pct
    set block [ord::get_db_block]
    set counts {}
    set areas {}
    set flavors {R 0 L 0 SL 0}
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict incr counts $name
        dict set areas $name [expr {[dict exists $areas $name] ? [dict get $areas $name] + $area : $area}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
            dict incr flavors $flavor
        }
    }
    set file [open $reports/${stage}_cells.txt w]
    puts $file [format "%-32s %8s %12s" master count area_um2]
    foreach name [lsort [dict keys $counts]] {
        puts $file [format "%-32s %8d %12.3f" $name [dict get $counts $name] [dict get $areas $name]]
    }
    puts $file ""
    puts $file [format "standard cells (taps aside) %8d" $cells]
    puts $file [format "standard-cell area um2      %12.3f" $cell_area]
    puts $file [format "macro area um2              %12.3f" $macro_area]
    foreach {flavor label} {R RVT L LVT SL SLVT} {
        puts $file [format "%-5s %8d %6.2f%%" $label [dict get $flavors $flavor] [expr {100.0 * [dict get $flavors $flavor] / max($cells, 1)}]]
    }
    close $file
    set slvt_pct [expr {100.0 * [dict get $flavors SL] / max($cells, 1)}]
    puts [format "%s: %d standard cells, %.1f um2 of cells, %.1f um2 of macros, SLVT %.2f%%" $stage $cells $cell_area $macro_area $slvt_pct]
    if {$slvt_pct > $slvt_max_pct} {
        error [format "SLVT is %.2f%% of the standard cells, over %.0f%%" $slvt_pct $slvt_max_pct]
    }
    return [list $cell_area $macro_area]
}

# Return a failure for each supply pin left unconnected and each supply net that fails the grid check
proc check_supplies {} {
    set failures {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName]: supply pin not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "$net: $message"
        }
    }
    return $failures
}

# Return a failure for each macro outside the core, off the site and row grid, not fixed, or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set failures {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "$name: outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend failures "$name: off the site and row grid"
        }
        if {![$inst isFixed]} {
            lappend failures "$name: not fixed"
        }
        foreach other $macros {
            set box2 [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend failures "$name: overlaps [$other getName]"
            }
        }
    }
    return $failures
}

# Return a failure for each unconstrained endpoint, port without a delay, loop or unclocked register; the resets alone are bounded by set_max_delay
proc check_constrained {} {
    set failures {}
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lmap object [lrange $error 1 end] {expr {$object in $::async_inputs ? [continue] : $object}}]
        if {[llength $objects]} {
            lappend failures "[lindex $error 0] [lrange $objects 0 9]"
        }
    }

    # Catch a port with a -min delay and no -max, which check_timing lets pass
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::async_inputs || $name in $clock_ports} continue
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path_end [find_timing_paths -unconstrained -path_delay max $way $port] {
            if {[$path_end is_unconstrained]} {
                lappend failures "$name: no bound on its setup paths"
            }
        }
    }
    return $failures
}

# Read the technology and the cells at the slow and fast corners, or at the corners given; the macros have
# a typical view only, which serves every corner
proc read_stage_corners {file {corners {slow SS fast FF}}} {
    global tech_lef platform_dir lib_dir payload_master header_master vt_default vt_others
    suppress_message STA 1212
    define_corners {*}[dict keys $corners]
    read_lef $tech_lef
    foreach lef [cell_lefs [concat $vt_default $vt_others]] {
        read_lef $lef
    }
    read_lef $platform_dir/lef/$payload_master.lef
    read_lef $platform_dir/lef/$header_master.lef
    foreach {corner process} $corners {
        foreach lib [liberty_files $process [concat $vt_default $vt_others]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [macro_lib $payload_master]
        read_liberty -corner $corner [macro_lib $header_master]
    }
    read_db $file
}

# Return {corner {latest earliest}} of the clock's arrival over its register and macro clock pins, in ps
proc clock_spread {clock} {
    sta::worst_slack_cmd max
    set spread {}
    set pins [sta::all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$iterm getName /]]
            }
        }
    }
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        dict for {name corners} [::clock_arrival::at_vertex $vertex rise 1] {
            if {$name ne $clock} continue
            dict for {corner time} $corners {
                set time [sta::time_sta_ui $time]
                if {[dict exists $spread $corner]} {
                    lassign [dict get $spread $corner] late early
                    dict set spread $corner [list [expr {max($late, $time)}] [expr {min($early, $time)}]]
                } else {
                    dict set spread $corner [list $time $time]
                }
            }
        }
    }
    return $spread
}

# Leave scan enable free, so that the shift paths between neighbouring flops get hold repair
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
}

# Report worst setup and hold slack and setup TNS at each corner, in ps
proc report_corners {label} {
    set handle [open $::timing_report a]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "%-24s %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $line
        puts $handle $line
    }
    close $handle
}

# Report the spread of arrivals over every sink of each clock at each corner
proc report_skew {label} {
    set handle [open $::timing_report a]
    foreach clock {clk aon_clk} {
        dict for {corner range} [clock_spread $clock] {
            lassign $range late early
            set skew [expr {$late - $early}]
            set line [format "%-24s %-7s %-5s latency %6.1f to %6.1f ps  skew %6.1f ps%s" $label $clock $corner $early $late $skew \
                [expr {$skew > $::cts_skew_target ? ", over the $::cts_skew_target ps target" : ""}]]
            puts $line
            puts $handle $line
        }
    }
    close $handle
}

# Split the nets of tie cells with more loads than fanout into groups of nearby loads, each with a tie of its own
proc split_ties {fanout keep} {
    set block [ord::get_db_block]
    set heavy {}
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] || [$inst getName] in $keep} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > $fanout} {
            lappend heavy [list $inst $output $loads]
        }
    }
    set added 0
    set touched {}
    foreach entry $heavy {
        lassign $entry tie output loads
        set net [$output getNet]
        lappend touched $net
        # Order the loads along columns 5 um wide, so that each group lies close together
        set column [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set points {}
        foreach iterm $loads {
            set box [$iterm getBBox]
            lappend points [list $iterm [expr {[$box xMin] / $column}] [$box yMin]]
        }
        set loads [lmap point [lsort -integer -index 1 [lsort -integer -index 2 $points]] {lindex $point 0}]
        set groups {}
        for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
            lappend groups [lrange $loads $first [expr {$first + $fanout - 1}]]
        }
        set box [[lindex [lindex $groups 0] 0] getBBox]
        $tie setLocation [$box xMin] [$box yMin]
        foreach group [lrange $groups 1 end] {
            set name "[$tie getName]_split[incr added]"
            set copy [odb::dbInst_create $block [$tie getMaster] $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            lappend touched $copy_net
            [lindex [lmap iterm [$copy getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            set box [[lindex $group 0] getBBox]
            $copy setLocation [$box xMin] [$box yMin]
            $copy setPlacementStatus PLACED
        }
        foreach iterm [lindex $groups 0] {
            if {[$iterm getNet] ne $net} {
                error "split_ties: [$iterm getName /] left its tie"
            }
        }
    }
    puts "Tie split: [llength $heavy] tie cells over $fanout loads, $added copies added"
    return $touched
}
