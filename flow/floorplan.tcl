# Floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the netlist and both modes' constraints
read_platform
read_verilog $out/1_synth.v
link_design $design_top
read_constraints constraints/func.sdc
read_constraints constraints/shift.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Size the core so that cells and macros fill the target utilization
lassign [report_cells 1_synth] cell_area macro_area
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set header_width [expr {[[[ord::get_db] findMaster $header_master] getWidth] / double($dbu)}]
if {[llength $die_outline]} {
    lassign $die_outline die_width die_height
} else {
    # Solve for the core height that gives the die its aspect ratio with the margins added
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set spare [expr {2 * $core_margin * ($aspect_ratio - 1)}]
    set core_height [expr {(-$spare + sqrt($spare * $spare + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $utilization}]]

# Keep the synthesized cell area for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# Find the macros by master and bank index
proc banks {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {u_bank(\d+)$} [$inst getName] -> index]} {
            error "[$inst getName]: no bank index"
        }
        dict set found $index $inst
    }
    return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}
set payload [banks $payload_master]
set header [banks $header_master]
if {[llength $payload] != 9 || [llength $header] != 3} {
    error "found [llength $payload] payload and [llength $header] header macros, expected 9 and 3"
}

# Place one macro, on the site grid in x and on the row and M4 track grid in y; x rounds down, so backs stay within a halo
proc put_macro {inst x y orient} {
    global dbu core_x0 site_width macro_y_grid
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {round($y / $macro_y_grid) * $macro_y_grid}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Place the payload band across the middle, bank 8 at the west edge and bank 0 at the east end.
# Banks stand in mirrored pairs (8,7) (6,5) (4,3) (2,1), pins facing the pair's channel and backs one halo apart; bank 0 faces east.
set macro_height [expr {[[[lindex $payload 0] getMaster] getHeight] / double($dbu)}]
set band_y [expr {($core_y0 + $core_y1 - $macro_height) / 2}]
set x $core_x0
set channels {}
foreach index {8 7 6 5 4 3 2 1 0} {
    set inst [lindex $payload $index]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    put_macro $inst $x $band_y $orient
    set box [$inst getBBox]
    set x [expr {[$box xMax] / double($dbu)}]
    if {$index % 2 == 0 && $index > 0} {
        lappend channels [list $x [expr {[$box yMin] / double($dbu)}] [expr {$x + $channel_width}] [expr {[$box yMax] / double($dbu)}]]
        set x [expr {$x + $channel_width}]
    } else {
        set x [expr {$x + $macro_halo}]
    }
}
set band_east [expr {$x - $macro_halo}]

# Stack the header macros flush with the east edge, pins facing west, bank 0 at the top.
# The macro is not a whole number of sites wide, so it stands on the last site that keeps it inside the core.
set header_height [expr {[[[lindex $header 0] getMaster] getHeight] / double($dbu)}]
set column_height [expr {3 * $header_height + 2 * $header_gap}]
set y [expr {($core_y0 + $core_y1 + $column_height) / 2}]
foreach inst $header {
    set y [expr {$y - $header_height}]
    put_macro $inst [expr {$core_x1 - ceil($header_width / $site_width - 1e-6) * $site_width}] $y R0
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - $header_gap}]
}

# Soft-block the pin channels, so that global placement leaves them to routing and repair buffers
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Cut the rows under each macro and its halo, and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place one pin centred on a track of its layer at the given position along its edge
proc put_pin {name layer edge along} {
    global dbu die_width die_height pin_depth
    set routing [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$routing getPitch] / double($dbu)}]
    set offset [expr {[$routing getOffset] / double($dbu)}]
    set width [expr {[$routing getWidth] / double($dbu)}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
        north {set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth]}
        south {set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth]}
        west {set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Return the names of a bus, lowest bit first
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Line data over the band, bit 0 at the east end and bit 511 at the west end, on the north and south edges alike
set data_pitch [expr {($band_east - $core_x0) / 512.0}]
for {set bit 0} {$bit < 512} {incr bit} {
    set x [expr {$band_east - ($bit + 0.5) * $data_pitch}]
    put_pin "xbar_data\[$bit\]" $pin_layer_north_south north $x
    put_pin "link_data\[$bit\]" $pin_layer_north_south south $x
}

# Sideband and credits east of bit 0, with fc_ east of link_ on the south edge
set north [concat xbar_valid xbar_sop xbar_eop [bits xbar_vc 2] [bits xbar_type 2] xbar_ready [bits xbar_accept 12]]
set south [concat link_valid link_sop link_eop [bits link_vc 2] [bits link_type 2] link_poison link_ready \
    fc_valid [bits fc_vc 2] [bits fc_type 2] [bits fc_hdr 8] [bits fc_data 12] fc_ready]
set side_pitch 0.576
foreach {edge names} [list north $north south $south] {
    set x [expr {$band_east + $macro_halo + $side_pitch}]
    foreach name $names {
        put_pin $name $pin_layer_north_south $edge $x
        set x [expr {$x + $side_pitch}]
    }
}

# Clocks, resets and always-on pins above the band on the west edge, test and error pins below it
set west_pitch 0.96
set above [list clk rst_n aon_clk aon_rst_n pm_sleep_req pm_sleep_ack pm_idle]
set below [concat scan_en test_mode [bits scan_in 17] [bits scan_out 17] err_ecc_corrected err_ecc_uncorrectable err_malformed]
set y [expr {$band_y + $macro_height + $macro_halo + $west_pitch}]
foreach name $above {
    put_pin $name $pin_layer_west west $y
    set y [expr {$y + $west_pitch}]
}
set y [expr {$band_y - $macro_halo - $west_pitch}]
foreach name $below {
    put_pin $name $pin_layer_west west $y
    set y [expr {$y - $west_pitch}]
}

# Check that every pin has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no place on the floorplan"
    }
}

write_db $out/2_1_floorplan.odb
