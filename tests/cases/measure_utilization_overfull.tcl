# Utilization measurement on an overfull netlist
source flow/settings.tcl

set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "floorplan"}]
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set default_db [dict get [list floorplan $out/2_1_floorplan.odb final $out/6_final.odb] $stage]
set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : $default_db}]
puts "case: reading $file"
read_db $file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Add unplaced flops worth 2 points of the core at floorplan, and worth the whole core at final
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
set added_pct [expr {$stage eq "floorplan" ? 2.0 : 100.0}]
set count [expr {int(ceil($added_pct / 100.0 * $core_area / $area))}]
puts [format "case: adding %d flops, %.1f um2, %.0f points of the core" $count [expr {$count * $area}] $added_pct]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master measure_case_extra_$index
}

# Run the measurement on the copy; it must fail on the utilization bound
set status [catch {source flow/measure_utilization.tcl} message]
puts "case: measurement returned: $message"
set expected [expr {$stage eq "floorplan" ? "more than 1 point from" : "not below the"}]
if {$status && [string match "utilization_$stage: *$expected*" $message]} {
    puts "PASS measure_utilization_overfull: the $stage measurement failed on the overfull netlist"
} else {
    error "measure_utilization_overfull: the $stage measurement did not fail on the overfull netlist"
}
