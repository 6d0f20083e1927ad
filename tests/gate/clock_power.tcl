# Clock-tree cell power at the typical corner
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set netlist $::env(CLOCK_NETLIST)
set activity $::env(CLOCK_VCD)
set scope $::env(CLOCK_SCOPE)
set cell_list $::env(CLOCK_CELLS)
set result $::env(CLOCK_POWER)
set spef $::env(CLOCK_SPEF)
set macro_libs $::env(CLOCK_MACRO_LIBS)
set_thread_count 4
package require json

# Read the cells of every flavor at TT, and the flow's register-file views, which carry no power tables
suppress_message STA 1212
read_lef $tech_lef
foreach lef [cell_lefs [concat $vt_default $vt_others]] {
    read_lef $lef
}
read_lef $platform_dir/lef/$payload_master.lef
read_lef $platform_dir/lef/$header_master.lef
foreach lib [liberty_files TT [concat $vt_default $vt_others]] {
    read_liberty $lib
}
foreach master [list $payload_master $header_master] {
    if {![file exists $macro_libs/$master.lib]} {
        error "no $macro_libs/$master.lib"
    }
    read_liberty $macro_libs/$master.lib
}

# Read the netlist, its clocks and its wires
read_verilog $netlist
link_design $design_top
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name aon_clk -period 10000 [get_ports aon_clk]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} else {
    set parasitics "none, pin capacitance only"
}
puts "clock power: parasitics $parasitics"

# Annotate the window's activity and count the annotated pins
puts "clock power: reading $activity under $scope"
read_vcd -scope $scope $activity
tee -variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> bare]} {
    error "cannot read the activity annotation"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $bare)}]

# Find the clock-tree cells by name
set handle [open $cell_list]
set names [split [string trim [read $handle]] \n]
close $handle
set cells {}
foreach name $names {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        error "clock cell $name not found"
    }
    lappend cells $cell
}
puts "clock power: [llength $cells] clock-tree cells"

# Write each cell's power, and the Clock group of the whole design for reference
tee -variable groups {report_power -format json -digits 6}
set clock_group [dict get [json::json2dict $groups] Clock total]
set handle [open $result w]
puts $handle "{\"parasitics\": \"$parasitics\", \"annotated_pct\": $annotated_pct,"
puts $handle " \"clock_group_mw\": [expr {$clock_group * 1e3}], \"instances\": \["
set separator ""
foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    puts -nonewline $handle "$separator{\"name\": \"[get_full_name $cell]\", \"internal\": $internal, "
    puts -nonewline $handle "\"switching\": $switching, \"leakage\": $leakage, \"total\": $total}"
    set separator ",\n"
}
puts $handle "\]}"
close $handle
puts "clock power: wrote $result"
