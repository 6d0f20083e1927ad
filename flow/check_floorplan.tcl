# Floorplan and scan check
source [file join [file dirname [info script]] settings.tcl]

set file [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "build/flow/3_place.odb"}]
puts "Checking $file"
read_db $file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0

# Print one figure against its target and count a miss
proc figure {name value target pass} {
    puts [format "%-4s %-44s %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value $target]
    if {!$pass} {
        incr ::failed
    }
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
figure "die aspect ratio" [format "%.3f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]] "$aspect_ratio +-1%" \
    [expr {abs($aspect / $aspect_ratio - 1) <= 0.01}]

# Utilization at floorplan, from the synthesized cell area kept in the database, and now
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
    figure "utilization at floorplan" "no synthesized area kept" "$target_utilization +-0.01" 0
} else {
    set utilization [expr {([$property getValue] + $macro_area) / $core_area}]
    figure "utilization at floorplan" [format "%.3f" $utilization] "$target_utilization +-0.01" [expr {abs($utilization - $target_utilization) <= 0.01}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure "utilization placed" [format "%.3f" $utilization] "at most $utilization_max_placed" [expr {$utilization <= $utilization_max_placed}]

# Find the macros by master and bank index
foreach inst $macros {
    regexp {u_bank(\d+)$} [$inst getName] -> index
    set bank([[$inst getMaster] getName],$index) $inst
}
set payload {}
for {set index 0} {$index < 9} {incr index} {
    lappend payload [expr {[info exists bank($payload_master,$index)] ? $bank($payload_master,$index) : "NULL"}]
}
set header {}
for {set index 0} {$index < 3} {incr index} {
    lappend header [expr {[info exists bank($header_master,$index)] ? $bank($header_master,$index) : "NULL"}]
}
figure "macros" "[llength $macros]" "9 payload and 3 header" [expr {"NULL" ni [concat $payload $header] && [llength $macros] == 12}]
if {"NULL" in [concat $payload $header]} {
    error "macros missing, $failed checks failed"
}

# Return the macro edge (west, east, south, north) that holds its signal pins, or "mixed"
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict incr sides west
        } elseif {[$pin xMax] == [$box xMax]} {
            dict incr sides east
        } elseif {[$pin yMin] == [$box yMin]} {
            dict incr sides south
        } elseif {[$pin yMax] == [$box yMax]} {
            dict incr sides north
        } else {
            dict incr sides inside
        }
    }
    return [expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "mixed"}]
}

# Macros inside the core and on the site and row grid
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % [[$row getSite] getHeight] == 0}]
    figure "[$inst getName] place" [format "(%.3f, %.3f) %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]] "in core, on grid, fixed" \
        [expr {$inside && $on_grid && [$inst isFixed]}]
}

# Payload band: bank 8 to bank 0 from west to east on one row, mirrored pairs facing a channel, backs one halo apart
set order {8 7 6 5 4 3 2 1 0}
set y0 [[[lindex $payload 0] getBBox] yMin]
set aligned 1
set previous ""
foreach index $order {
    set box [[lindex $payload $index] getBBox]
    if {[$box yMin] != $y0 || ($previous ne "" && [$box xMin] <= [$previous xMax])} {
        set aligned 0
    }
    set previous $box
}
figure "payload band order" "banks [join $order { }] west to east" "one row, bank 0 east" $aligned
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set band_middle [expr {([[[lindex $payload 0] getBBox] yMin] + [[[lindex $payload 0] getBBox] yMax]) / 2.0}]
figure "payload band centre offset" [format "%.2f um" [um [expr {$band_middle - $middle}]]] "within half the $macro_y_grid um macro grid" \
    [expr {abs($band_middle - $middle) <= $macro_y_grid / 2 * $dbu}]
foreach {west east} {8 7 6 5 4 3 2 1} {
    set west_inst [lindex $payload $west]
    set east_inst [lindex $payload $east]
    set sides "[pin_side $west_inst] [pin_side $east_inst]"
    figure "banks $west and $east pin sides" $sides "east west" [expr {$sides eq "east west"}]
    set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    figure "banks $west and $east channel" [format "%.3f um" $channel] "at least 10 um" [expr {$channel >= 10.0}]
}
foreach {west east} {7 6 5 4 3 2 1 0} {
    set gap [um [expr {[[[lindex $payload $east] getBBox] xMin] - [[[lindex $payload $west] getBBox] xMax]}]]
    figure "banks $west and $east backs" [format "%.3f um" $gap] "at most the halo, $macro_halo um" [expr {$gap <= $macro_halo + 1e-6}]
}
figure "bank 0 pin side" [pin_side [lindex $payload 0]] "east, towards the control logic" [expr {[pin_side [lindex $payload 0]] eq "east"}]

# Header column flush with the east edge, pins facing west
foreach inst $header {
    set box [$inst getBBox]
    set gap [um [expr {[$core xMax] - [$box xMax]}]]
    figure "[$inst getName] east edge" [format "%.3f um from core edge, pins %s" $gap [pin_side $inst]] "flush within a site, pins west" \
        [expr {$gap < [um $site_width] && [pin_side $inst] eq "west"}]
}

# Keep-outs: no row and no standard cell within a halo of any macro, and a soft blockage over each channel
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach other [$block getRows] {
        set rbox [$other getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            incr intruders
        }
    }
    set keepout($inst) [list $x0 $y0 $x1 $y1]
    figure "[$inst getName] halo" "$intruders rows inside" "none within $macro_halo um" [expr {$intruders == 0}]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $keepout($macro) x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
        }
    }
}
figure "cells inside macro halos" $intruders "none" [expr {$intruders == 0}]
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        set width [um [$box getDX]]
        if {$width >= 10.0} {
            incr soft
        }
    }
}
figure "soft blockages over channels" $soft "4, at least 10 um wide" [expr {$soft == 4}]

# Pin sides: crossbar north, link and credits south with credits east of the link, the rest west
set misplaced {}
set link_east -1
set fc_west [$die xMax]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$bterm getName]]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        set edge none
    }
    switch -glob $name {
        xbar_* {set wanted north}
        link_* {set wanted south; set link_east [expr {max($link_east, [$box xMax])}]}
        fc_* {set wanted south; set fc_west [expr {min($fc_west, [$box xMin])}]}
        pm_* - clk - rst_n - aon_* - scan_* - test_* - err_* {set wanted west}
        default {set wanted "no rule"}
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name ($edge, not $wanted)"
    }
    set pin_box($name) $box
}
figure "pins on their edges" "[llength $misplaced] misplaced" "none" [expr {![llength $misplaced]}]
foreach entry [lrange $misplaced 0 9] {
    puts "       $entry"
}
figure "fc_ east of link_" [format "%.2f um apart" [um [expr {$fc_west - $link_east}]]] "fc_ west end east of link_ east end" [expr {$fc_west > $link_east}]
foreach bus {xbar_data link_data} {
    set descending 1
    for {set bit 1} {$bit < 512} {incr bit} {
        if {[[set pin_box($bus\[$bit\])] xMin] >= [[set pin_box($bus\[[expr {$bit - 1}]\])] xMin]} {
            set descending 0
        }
    }
    figure "$bus bit order" [expr {$descending ? "bit 0 east, 511 west" : "out of order"}] "bit 0 at the east end" $descending
}

# Scan: every plain flop swapped and on scan enable, clock gates on scan enable, synchronizers left out
set sync_paths {}
set sync_file [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]/1_synth_sync.txt
if {[file exists $sync_file]} {
    set handle [open $sync_file]
    set sync_paths [split [string trim [read $handle]] \n]
    close $handle
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set plain 0
set scan 0
set loose 0
set synchronized 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    set in_sync 0
    foreach path $sync_paths {
        if {[string first "$path." $name] == 0} {
            set in_sync 1
        }
    }
    if {[string match DFFHQN* $master] && !$in_sync} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        incr scan
        if {$in_sync} {
            incr synchronized
        }
        if {[[$inst findITerm SE] getNet] ne $scan_enable || [[$inst findITerm SI] getNet] eq "NULL"} {
            incr loose
        }
    } elseif {[string match ICG* $master]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            incr loose
        }
        incr gates
    }
}
figure "scan flops" "$scan" "more than none" [expr {$scan > 0}]
figure "plain flops left" "$plain" "none" [expr {$plain == 0}]
figure "synchronizer flops in scan" "$synchronized of [llength $sync_paths] synchronizers" "none" [expr {$synchronized == 0 && [llength $sync_paths] > 0}]
figure "scan and gate enables off $scan_enable_port" "$loose of [expr {$scan + $gates}]" "none" [expr {$loose == 0}]

# Routing layers: signals up to M7, M8 and M9 for the supplies only
set top_pin 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_pin [expr {max($top_pin, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set signal_top [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
set supply_top [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
figure "flow's signal layers" "$min_signal_layer to $max_signal_layer" "M1 to M7" [expr {$max_signal_layer eq "M7"}]
figure "flow's top supply layer" $top_supply_layer "M9" [expr {$top_supply_layer eq "M9"}]
set high 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $signal_top && !$supply} {
                incr high
            }
            if {$level == $supply_top && $supply} {
                set supply_on_top([$net getName]) 1
            }
        }
    }
}
figure "signal pins" "up to level $top_pin" "at most $max_signal_layer" [expr {$top_pin <= $signal_top}]
figure "special signal wires above $max_signal_layer" $high "none" [expr {$high == 0}]
figure "supplies on $top_supply_layer" [lsort [array names supply_on_top]] "VDD VSS" [expr {[lsort [array names supply_on_top]] eq {VDD VSS}}]

if {$failed} {
    error "$failed floorplan checks failed"
}
puts "All floorplan checks passed"
