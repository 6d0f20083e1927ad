# Gate-level power at the typical corner
source [file join [file dirname [info script]] .. .. flow settings.tcl]

set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set result $::env(POWER_JSON)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set_thread_count 4

# Read the cells of every flavor and the macros at TT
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
read_liberty $lib_dir/$payload_master.lib
read_liberty $lib_dir/$header_master.lib

# Read the netlist and its clocks
read_verilog $netlist
link_design $design_top
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name aon_clk -period 10000 [get_ports aon_clk]

# Annotate the wires from the SPEF when one is given, and count the drivers it leaves out
proc unannotated_drivers {} {
    tee -variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "cannot read the parasitic annotation report"
    }
    return $count
}
set drivers [unannotated_drivers]
if {$spef ne ""} {
    read_spef $spef
    puts "power: parasitics from $spef"
    set parasitics "spef"
} else {
    puts "power: no parasitics, pin capacitance only"
    set parasitics "none"
}
set bare_drivers [unannotated_drivers]

# Annotate the window's activity
puts "power: reading $activity under $scope"
read_vcd -scope $scope $activity
tee -variable annotation {report_activity_annotation}

# Sum the hold repair's buffers, which the groups count as logic
set hold_count 0
set hold_power {0.0 0.0 0.0 0.0}
set scene [sta::parse_scene {}]
foreach cell [get_cells *] {
    if {![regexp {^hold(_fix_)?[0-9]+$} [get_full_name $cell]]} continue
    incr hold_count
    set hold_power [lmap sum $hold_power part [sta::instance_power $cell $scene] {expr {$sum + $part}}]
}
lassign $hold_power hold_internal hold_switching hold_leakage hold_total
puts "power: $hold_count hold buffers, [format %.6f [expr {$hold_total * 1e3}]] mW"

# Write the groups, the hold buffers and the annotation counts
tee -variable groups {report_power -format json -digits 6}
set handle [open $result w]
puts $handle "{\"parasitics\": \"$parasitics\", \"drivers\": $drivers, \"drivers_without_parasitics\": $bare_drivers,"
puts $handle " \"netlist\": \"$netlist\", \"activity\": \"$activity\","
puts $handle " \"annotation\": \"[string map {\n \\n} [string trim $annotation]]\","
puts $handle [format " \"hold_buffers\": {\"count\": %d, \"internal\": %e, \"switching\": %e, \"leakage\": %e, \"total\": %e}," \
    $hold_count $hold_internal $hold_switching $hold_leakage $hold_total]
puts $handle " \"power\": $groups}"
close $handle
report_power
puts "power: wrote $result"
