# Fill, final checks and hand-off files
source [file join [file dirname [info script]] common.tcl]

read_stage $out/5_2_eco.odb
set block [ord::get_db_block]

# Fill any gap left in the rows and connect the new cells' supplies
step "fill"
filler_placement $fill_cells
global_connect

# Check placement, supplies and antennas; every check must pass
step "checks"
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/6_final_check.rpt} message]} {
    lappend failures "check_placement: $message"
}
set failures [concat $failures [check_supplies] [check_macros]]
set antenna_violations [check_antennas -report_file $reports/6_final_antenna.rpt]
if {$antenna_violations > 0} {
    lappend failures "$antenna_violations antenna violations"
}

# Find any row gap that fill left open
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set unfilled 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set row_spans [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $row_spans] {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
        if {$x0 > $x} {
            incr unfilled
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
        incr unfilled
    }
}
if {$unfilled} {
    lappend failures "$unfilled row gaps left unfilled"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] final checks failed"
}
report_cells 6_final

# Write the database, the DEF for streaming and the netlist without the physical-only cells
step "database and netlist"
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out/6_final.v

# Extract the routed wires for the power and skew measurements
step "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef

# Draw the routed layout, shrunk from a size at which the cells show
step "picture"
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/6_final_layout_full.png
exec klayout -b -rd source=$reports/6_final_layout_full.png -rd target=$reports/6_final_layout.png -rd width=600 -r flow/shrink_image.py
file delete $reports/6_final_layout_full.png

# Point a copy of the platform's layer map at the LEFs, relative to the DEF's folder
step "stream"
set lefs [concat $tech_lef [cell_lefs [concat $vt_default $vt_others]] $platform_dir/lef/$payload_master.lef $platform_dir/lef/$header_master.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $gds_layer_map --output $out/6_final.lyt \
    --lef-files {*}$lefs --reference-dir $out

# Stream the layout; the register files have no GDS and stay as empty cells
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
set log $::env(FLOW_OUT)/logs/6_final_stream.log
if {[catch {exec klayout -zz -rd design_name=$design_top -rd in_def=$out/6_final.def -rd in_files=[join $gds_cell_files] \
        -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/6_final.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $log} message]} {
    puts [exec tail -20 $log]
    error "streaming failed: $message"
}
puts "Streamed $out/6_final.gds ([file size $out/6_final.gds] bytes); [exec grep -E {GDS_ALLOW_EMPTY|ignored|ERROR} $log]"
