# IR drop split by layer
source [file join [file dirname [info script]] settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set database [setting IR_DB build/flow/6_final.odb]
set power_table [setting IR_POWER build/signoff/full/power/instances.tsv]
set limits_file [setting IR_LIMITS signoff/hazelwood_egq.limits.toml]
set sources_file [setting IR_SOURCES signoff/power_sources.toml]
set pdn_file [setting IR_PDN ""]
set signoff_dir [setting IR_SIGNOFF ""]
set out [setting IR_OUT build/ir]
set nets [setting IR_NETS {VDD VSS}]
set macro_powers [setting IR_MACRO_POWER {liberty estimate}]
set split_layers [setting IR_LAYERS ""]
set split_kinds [string map {none {}} [setting IR_SPLIT {alone cumulative}]]
set allow_missing [setting IR_ALLOW_MISSING 0]
set threads [setting IR_THREADS 4]
set tag [setting IR_TAG [expr {$pdn_file eq "" ? "database" : [file rootname [file tail $pdn_file]]}]]

# A layer is split off by scaling its resistance by this factor
set split_scale 1e-6
# The baseline must match sign-off's worst drop within this share
set signoff_tolerance_pct 2.0
# The split must account for all but this share of the worst drop
set coverage_tolerance_pct 1.0
# Straps on M8 and M9 are held to the deck's width, which the LEF states for M8 alone
set deck_max_width_um {M8 2.0 M9 2.0}

set start [clock milliseconds]
proc progress {text} {
    puts [format "ir_split %6.1f s  %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $text]
}

if {[catch {
    file mkdir $out
    set_thread_count $threads
    foreach file [list $database $power_table $limits_file $sources_file {*}[expr {$pdn_file eq "" ? {} : [list $pdn_file]}]] {
        if {![file exists $file]} {
            error "$file not found"
        }
    }

    # Write the powers and sources of each macro power mode, and hold them to sign-off's own
    set inputs_script [file join [file dirname [info script]] ir_split.py]
    set liberty [lindex [liberty_files TT $vt_default] 0]
    foreach mode $macro_powers {
        set command [list python3 $inputs_script --power $power_table --limits $limits_file --sources $sources_file \
            --liberty $liberty --macro-power $mode --out $out/${tag}_inputs_$mode.tcl]
        if {$signoff_dir ne "" && $mode eq "liberty"} {
            foreach name $nets {
                lappend command --signoff $signoff_dir/$name.tcl
            }
        }
        progress [exec {*}$command]
    }

    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    progress "read $database"

    # Set the kit's resistances as sign-off does
    # The technology LEF states none. The kit's set_layer_rc figures are per um, so a wire's are taken over the layer's
    # minimum width, rounded to the milliohm. Layers that the kit leaves out (M8, M9, V9, Pad) take the value of the layer
    # of their kind below.
    set kit {}
    set rc [open $platform_dir/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_um]} {
            set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
            dict set kit $name [format %.3f [expr {$per_um * 1e3 * $width}]]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_cut]} {
            dict set kit $name [format %.3f [expr {$per_cut * 1e3}]]
        }
    }
    close $rc
    set ohms {}
    set below {}
    foreach layer [$tech getLayers] {
        set kind [$layer getType]
        if {$kind ni {ROUTING CUT}} continue
        set name [$layer getName]
        if {[dict exists $kit $name]} {
            dict set ohms $name [dict get $kit $name]
        } elseif {[dict exists $below $kind]} {
            dict set ohms $name [dict get $ohms [dict get $below $kind]]
        } else {
            dict set ohms $name [$layer getResistance]
        }
        dict set below $kind $name
        $layer setResistance [dict get $ohms $name]
    }
    puts "Resistances (ohm a square or a cut): $ohms"

    # Choose the layers to split, top down: the routing layers up to the top supply layer and the cuts between them
    # IR_LAYERS can group layers, as a Tcl list of lists
    set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
    if {$split_layers eq ""} {
        foreach layer [$tech getLayers] {
            if {[dict exists $ohms [$layer getName]] && [dict get $ohms [$layer getName]] == 0} continue
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
                set split_layers [linsert $split_layers 0 [$layer getName]]
            } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
                      && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
                set split_layers [linsert $split_layers 0 [$layer getName]]
            }
        }
    }
    foreach group $split_layers {
        foreach name $group {
            if {![dict exists $ohms $name]} {
                error "IR_LAYERS: $name is no routing or cut layer"
            }
        }
    }
    foreach kind $split_kinds {
        if {$kind ni {alone cumulative}} {
            error "IR_SPLIT: $kind is not alone, cumulative or none"
        }
    }

    # Find the loads: cells in rows and macros with a signal pin, which sign-off judges
    set loads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match CORE* [$master getType]]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set loads [string map {\\ {}} [$inst getName]] $inst
                break
            }
        }
    }
    progress "[dict size $loads] loads"

    # Put the candidate grid in place of the database's
    # Every supply wire goes, rails included, because pdngen sizes the ends of the straps and the via stacks from
    # the followpins of its own grid. Against rails kept as an -existing grid, the M5 straps stop at the core edge
    # and both edge rows lose their VSS vias. The rails that the candidate builds must be the ones removed.
    if {$pdn_file ne ""} {
        proc rails {net} {
            set found {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                        set layer [$via getTopLayer]
                    } else {
                        set layer [$box getTechLayer]
                    }
                    if {[$layer getRoutingLevel] <= 2} {
                        lappend found "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }
                }
            }
            lsort $found
        }
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            set old_rails($name) [rails $net]
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            foreach port [$net getBTerms] {
                foreach pin [$port getBPins] {
                    odb::dbBPin_destroy $pin
                }
            }
        }
        progress "removed the supply wires; sourcing $pdn_file"
        source $pdn_file
        foreach name {VDD VSS} {
            set new_rails [rails [$block findNet $name]]
            if {$new_rails ne $old_rails($name)} {
                set lost [llength [lmap rail $old_rails($name) {expr {$rail in $new_rails ? [continue] : $rail}}]]
                set added [llength [lmap rail $new_rails {expr {$rail in $old_rails($name) ? [continue] : $rail}}]]
                error "$pdn_file changed the $name rails: $lost of [llength $old_rails($name)] rail shapes on M1 and M2 lost, $added added"
            }
        }
        puts "The candidate rebuilt the rails on M1 and M2 as they were"

        # Hold the straps to the width and spacing rules
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    set layer [$box getTechLayer]
                    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                    set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
                    set length [expr {$horizontal ? [$box getDX] : [$box getDY]}]
                    set limit [expr {[dict exists $deck_max_width_um [$layer getName]] ? round([dict get $deck_max_width_um [$layer getName]] * $dbu) : [$layer getMaxWidth]}]
                    if {$width > $limit} {
                        error [format "%s strap of %s at (%.3f, %.3f) um is %.3f um wide, over %.3f um" [$layer getName] $name \
                            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$width / double($dbu)}] [expr {$limit / double($dbu)}]]
                    }
                    if {[$layer getRoutingLevel] > 4} {
                        lappend straps([$layer getName]) [list $horizontal $width $length \
                            {*}[expr {$horizontal ? [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] : [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]}]]
                    }
                }
            }
        }
        foreach name [lsort [array names straps]] {
            set layer [$tech findLayer $name]
            set sorted [lsort -integer -index 3 $straps($name)]
            set narrowest {}
            for {set i 0} {$i < [llength $sorted]} {incr i} {
                lassign [lindex $sorted $i] horizontal width length low high along_low along_high
                for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
                    lassign [lindex $sorted $j] - other_width - other_low - other_along_low other_along_high
                    if {$other_low - $high > 2 * $dbu} break
                    set run [expr {min($along_high, $other_along_high) - max($along_low, $other_along_low)}]
                    if {$run <= 0 || $other_low < $high} continue
                    set gap [expr {$other_low - $high}]
                    set needed [$layer getSpacing [expr {max($width, $other_width)}] $run]
                    if {$gap < $needed} {
                        error [format "%s straps at %.3f and %.3f um are %.3f um apart, under the %.3f um that the LEF asks" $name \
                            [expr {$low / double($dbu)}] [expr {$other_low / double($dbu)}] [expr {$gap / double($dbu)}] [expr {$needed / double($dbu)}]]
                    }
                    if {$narrowest eq "" || $gap < $narrowest} {
                        set narrowest $gap
                    }
                }
            }
            puts [format "%s: %d straps, %s" $name [llength $sorted] [expr {$narrowest eq "" ? "none within 2 um of another" : [format "closest %.3f um apart" [expr {$narrowest / double($dbu)}]]}]]
        }
    }

    # Hold each supply net at its voltage
    source $out/${tag}_inputs_[lindex $macro_powers 0].tcl
    foreach net [$block getNets] {
        if {[$net getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage $ir_volts
        } elseif {[$net getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
        }
    }

    # Turn each net's pins into wires, and feed it over squares at its source points
    # The solver feeds a net over all of its pins, as sign-off notes. A square is as wide as the wire under its point
    # and lies within that wire. With a candidate grid, the points come from the bump map as flow/bumps.tcl finds them.
    foreach name $nets {
        set net [$block findNet $name]
        set shapes {}
        set strap_boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[[$box getTechLayer] getName] eq $top_supply_layer} {
                        lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set wire [odb::dbSWire_create $net ROUTED]
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $pin
            }
        }

        set points [dict get $ir_sources $name]
        if {$pdn_file ne ""} {
            lassign $bump_first first_x first_y
            set half [expr {$bump_pad / 2}]
            set die [$block getDieArea]
            set bump_points {}
            for {set i 0} {$first_x + $i * $bump_pitch <= [$die xMax] / double($dbu)} {incr i} {
                for {set j 0} {$first_y + $j * $bump_pitch <= [$die yMax] / double($dbu)} {incr j} {
                    if {($i + $j) % 2 != ($name eq "VSS")} continue
                    set x [expr {$first_x + $i * $bump_pitch}]
                    set y [expr {$first_y + $j * $bump_pitch}]
                    set fed 0
                    foreach strap $strap_boxes {
                        lassign [lmap edge $strap {expr {$edge / double($dbu)}}] x0 y0 x1 y1
                        if {$x1 <= $x - $half || $x0 >= $x + $half} continue
                        for {set along [expr {$y - $half}]} {$along <= $y + $half + 1e-6} {set along [expr {$along + $bump_point_step}]} {
                            if {$along < $y0 || $along > $y1} continue
                            lappend bump_points [list $top_supply_layer [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f $along]]
                            incr fed
                        }
                    }
                    if {!$fed} {
                        error [format "the %s bump at (%.1f, %.1f) um has no %s strap under its pad" $name $x $y $top_supply_layer]
                    }
                }
            }
            set same [expr {[lsort [lmap point $points {format "%s %.3f %.3f" {*}$point}]] eq [lsort [lmap point $bump_points {format "%s %.3f %.3f" {*}$point}]]}]
            puts "$name: [llength $bump_points] bump points on the candidate grid, [expr {$same ? "the same as" : "unlike"}] the [llength $points] of $sources_file"
            set points $bump_points
        }

        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} {
            set port [odb::dbBTerm_create $net ir_split_source]
        }
        set pin [odb::dbBPin_create $port]
        foreach point $points {
            lassign $point layer x y
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set under {}
            foreach shape $shapes {
                lassign $shape on left low right high
                if {$on eq $layer && $left <= $x && $x <= $right && $low <= $y && $y <= $high} {
                    set under [lrange $shape 1 end]
                    break
                }
            }
            if {$under eq ""} {
                error "source $point lies on no $layer wire of $name"
            }
            lassign $under left low right high
            set width [expr {min($right - $left, $high - $low)}]
            set x [expr {min(max($x - $width / 2, $left), $right - $width)}]
            set y [expr {min(max($y - $width / 2, $low), $high - $width)}]
            odb::dbBox_create $pin [$tech findLayer $layer] $x $y [expr {$x + $width}] [expr {$y + $width}]
        }
        $pin setPlacementStatus FIRM
        progress "$name fed at [llength $points] points"
    }

    # Run the solver on one net; return the worst load, its drop, the solver's average drop and total power
    proc analyze {name file} {
        global block loads ir_volts
        tee -variable log -quiet [list analyze_power_grid -net $name -voltage_file $file]
        if {[regexp {\[(WARNING|ERROR) PSM-007[123]\][^\n]*} $log line]} {
            error "the solver found no node under the sources of $name: $line"
        }
        if {![regexp {Average IR drop\s*:\s*(\S+)} $log -> average] || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $log -> solver_worst]
            || ![regexp {Total power\s*:\s*(\S+)} $log -> total]} {
            error "analyze_power_grid printed no IR report for $name"
        }
        set supply [expr {[[$block findNet $name] getSigType] eq "POWER" ? $ir_volts : 0.0}]
        set stream [open $file]
        gets $stream header
        if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
            error "$file has the header \"$header\""
        }
        set worst -1.0
        set worst_cell -1.0
        foreach line [split [read $stream] \n] {
            if {$line eq ""} continue
            set fields [split $line ,]
            set instance [string map {\\ {}} [lindex $fields 0]]
            if {![dict exists $loads $instance]} continue
            set drop [expr {abs([lindex $fields 5] - $supply)}]
            if {$drop > $worst} {
                set worst $drop
                set worst_row [lreplace $fields 0 0 $instance]
            }
            if {$drop > $worst_cell && ![[[dict get $loads $instance] getMaster] isBlock]} {
                set worst_cell $drop
                set cell_row [lreplace $fields 0 0 $instance]
            }
        }
        close $stream
        if {$worst < 0} {
            error "$file holds no voltage of a load"
        }
        if {$worst > 1.006 * $solver_worst + 1e-5} {
            error [format "worst drop of the loads (%.4g V) is over the solver's worst (%s V)" $worst $solver_worst]
        }
        dict create worst $worst row $worst_row cell $worst_cell cell_row $cell_row average $average total $total
    }

    # Run the solver with some layers nearly ideal; return the worst drop and its load
    proc ideal_run {name mode layers label} {
        global tech ohms split_scale out tag
        foreach layer $layers {
            [$tech findLayer $layer] setResistance [expr {[dict get $ohms $layer] * $split_scale}]
        }
        set run [analyze $name $out/${tag}_split.voltage.csv]
        foreach layer $layers {
            [$tech findLayer $layer] setResistance [dict get $ohms $layer]
        }
        progress [format "%s %s, %s ideal: worst drop %.2f mV" $name $mode $label [expr {[dict get $run worst] * 1e3}]]
        list [dict get $run worst] [lindex [dict get $run row] 0]
    }

    # Analyse each net under each macro power mode, then again with each layer made nearly ideal
    set report_file $out/ir_split_$tag.rpt
    set report [open $report_file w]
    proc say {text} {
        puts $text
        puts $::report $text
    }
    say "IR drop split of $database"
    say "Grid: [expr {$pdn_file eq "" ? "the database's" : "$pdn_file in place of the database's"}]"
    say "Power: $power_table, with the macros' figures of $limits_file"
    say "Sources: [expr {$pdn_file eq "" ? $sources_file : "the bump map over the candidate's $top_supply_layer straps"}]"
    say "Resistances: the kit's, as sign-off sets them"
    say [format "Split: each layer's resistance scaled by %g, alone and from the top down" $split_scale]
    say "Layers: [join [lmap group $split_layers {join $group +}] {, }]"

    foreach mode $macro_powers {
        source $out/${tag}_inputs_$mode.tcl
        set missing {}
        set missing_watts 0.0
        dict for {name watts} $ir_watts {
            if {![dict exists $loads $name]} {
                lappend missing $name
                set missing_watts [expr {$missing_watts + $watts}]
            }
        }
        if {[llength $missing]} {
            set text [format "%d of the power table's instances are no loads of the database (%.3f mW), such as %s" \
                [llength $missing] [expr {$missing_watts * 1e3}] [lindex $missing 0]]
            if {!$allow_missing} {
                error $text
            }
            say "Left out: $text"
        }
        dict for {name inst} $loads {
            psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict exists $ir_watts $name] ? [dict get $ir_watts $name] : 0.0}]
        }
        set macro_watts 0.0
        dict for {name macro} $ir_macros {
            set macro_watts [expr {$macro_watts + [dict get $ir_watts $name]}]
        }

        foreach name $nets {
            set file $out/${tag}_${mode}_$name.voltage.csv
            set base [analyze $name $file]
            set worst [dict get $base worst]
            progress [format "%s %s: worst drop %.2f mV" $name $mode [expr {$worst * 1e3}]]

            # Compare with sign-off's own voltages on the same database and powers
            if {$signoff_dir ne "" && $mode eq "liberty"} {
                set signoff_file $signoff_dir/$name.voltage.csv
                if {![file exists $signoff_file]} {
                    error "$signoff_file not found"
                }
                set stream [open $signoff_file]
                gets $stream
                set signoff_worst -1.0
                set supply [expr {[[$block findNet $name] getSigType] eq "POWER" ? $ir_volts : 0.0}]
                foreach line [split [read $stream] \n] {
                    set fields [split $line ,]
                    if {[dict exists $loads [string map {\\ {}} [lindex $fields 0]]]} {
                        set signoff_worst [expr {max($signoff_worst, abs([lindex $fields 5] - $supply))}]
                    }
                }
                close $stream
                set off_pct [expr {100.0 * ($worst - $signoff_worst) / $signoff_worst}]
                set signoff_text [format "sign-off's %.2f mV in %s, %+.2f%%" [expr {$signoff_worst * 1e3}] $signoff_dir $off_pct]
                if {abs($off_pct) > $signoff_tolerance_pct} {
                    error "the $name baseline of [format %.2f [expr {$worst * 1e3}]] mV is not $signoff_text"
                }
            }

            # Make each layer nearly ideal alone, then the layers from the top down one by one
            # Layers in parallel overlap when each goes alone, so those shares add to more than the whole. The steps
            # from the top down add to the whole drop, each taken with every layer above it already ideal.
            set alone {}
            set cumulative {}
            if {"alone" in $split_kinds} {
                foreach group $split_layers {
                    dict set alone $group [ideal_run $name $mode $group [join $group +]]
                }
            }
            set ideal {}
            foreach group $split_layers {
                lappend ideal {*}$group
                if {"cumulative" in $split_kinds || $group eq [lindex $split_layers end]} {
                    dict set cumulative $group [ideal_run $name $mode $ideal "[lindex $split_layers 0 0] down to [join $group +]"]
                }
            }
            set remainder [expr {100.0 * [lindex [dict get $cumulative [lindex $split_layers end]] 0] / $worst}]
            if {$remainder > $coverage_tolerance_pct} {
                error [format "with every split layer ideal, %.1f%% of the %s drop stays; a layer of the net is outside the split" $remainder $name]
            }

            # Place the worst load
            lassign [dict get $base row] instance terminal layer x y
            set inst [dict get $loads $instance]
            set master [$inst getMaster]
            set where [format "%s/%s at (%.3f, %.3f) um, %s as the solver gives it" $instance $terminal $x $y $layer]
            if {[$master isBlock]} {
                set pin_layers {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getName] ne $terminal} continue
                    foreach mpin [$mterm getMPins] {
                        foreach shape [$mpin getGeometry] {
                            lappend pin_layers [[$shape getTechLayer] getName]
                        }
                    }
                }
                set box [$inst getBBox]
                set where "$where; on the supply pin of macro [$master getName] ([join [lsort -unique $pin_layers] {, }]),\
                    which spans ([format %.3f [expr {[$box xMin] / double($dbu)}]], [format %.3f [expr {[$box yMin] / double($dbu)}]]) to\
                    ([format %.3f [expr {[$box xMax] / double($dbu)}]], [format %.3f [expr {[$box yMax] / double($dbu)}]]) um"
            } else {
                set where "$where; standard cell [$master getName], no macro pin"
            }
            lassign [dict get $base cell_row] cell_instance - cell_layer cell_x cell_y

            say ""
            say "== $name, macro power $mode ([expr {$mode eq "liberty" ? "Liberty power plus the estimate" : "the estimate alone"}], [format %.3f [expr {$macro_watts * 1e3}]] mW in [dict size $ir_macros] macros)"
            say [format "Total power %s W; worst drop %.2f mV (%.2f%% of %.2f V, limit %.2f%%); average drop %.2f mV (solver, all nodes)" \
                [dict get $base total] [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_volts}] $ir_volts $ir_limit_pct [expr {[dict get $base average] * 1e3}]]
            if {[info exists signoff_text]} {
                say "Baseline against $signoff_text"
                unset signoff_text
            }
            say "Worst: $where"
            say [format "Worst standard cell: %s at (%.3f, %.3f) um, %s, %.2f mV" $cell_instance $cell_x $cell_y $cell_layer [expr {[dict get $base cell] * 1e3}]]
            say "Voltages: $file"
            if {$split_kinds eq ""} {
                say [format "All split layers ideal: worst drop %.3f mV" [expr {[lindex [dict get $cumulative [lindex $split_layers end]] 0] * 1e3}]]
                continue
            }
            say ""
            say [format "%-6s %7s  %-28s  %-28s  %s" "" "" "layer ideal alone" "layers from the top down ideal" ""]
            say [format "%-6s %7s  %8s %8s %8s  %8s %8s %8s  %s" layer ohms worst_mV falls_mV share_% worst_mV step_mV step_% "worst load, layer alone"]
            set shares 0.0
            set steps 0.0
            set above $worst
            foreach group $split_layers {
                set fields [list [join $group +] [expr {[llength $group] == 1 ? [dict get $ohms $group] : "-"}]]
                if {[dict exists $alone $group]} {
                    lassign [dict get $alone $group] drop at
                    set share [expr {100.0 * ($worst - $drop) / $worst}]
                    set shares [expr {$shares + $share}]
                    lappend fields [format %.2f [expr {$drop * 1e3}]] [format %.2f [expr {($worst - $drop) * 1e3}]] [format %.1f $share]
                } else {
                    lappend fields - - -
                    set at ""
                }
                if {"cumulative" in $split_kinds} {
                    set drop [lindex [dict get $cumulative $group] 0]
                    set step [expr {100.0 * ($above - $drop) / $worst}]
                    set steps [expr {$steps + $step}]
                    lappend fields [format %.2f [expr {$drop * 1e3}]] [format %.2f [expr {($above - $drop) * 1e3}]] [format %.1f $step]
                    set above $drop
                } else {
                    lappend fields - - -
                }
                say [format "%-6s %7s  %8s %8s %8s  %8s %8s %8s  %s" {*}$fields $at]
            }
            say [format "%-6s %7s  %8s %8s %8s  %8s %8s %8s" sum "" "" "" [expr {"alone" in $split_kinds ? [format %.1f $shares] : "-"}] \
                "" "" [expr {"cumulative" in $split_kinds ? [format %.1f $steps] : "-"}]]
            say [format "All split layers ideal: worst drop %.3f mV" [expr {[lindex [dict get $cumulative [lindex $split_layers end]] 0] * 1e3}]]
        }
    }
    close $report
    progress "wrote $report_file"
} error]} {
    puts "FAIL ir_split: $error"
    exit 1
}
