# Skew measurement with one macro clock pin behind a long buffer chain
if {![info exists ::env(FLOW_OUT)]} {
    set ::env(FLOW_OUT) build/flow
}
if {![info exists ::env(FLOW_THREADS)]} {
    set ::env(FLOW_THREADS) 4
}
source flow/common.tcl

# Time on the placement's estimates, since the SPEF of the final database no longer matches the edited copy
unset -nocomplain ::env(MEASURE_SPEF_SLOW) ::env(MEASURE_SPEF_TYPICAL) ::env(MEASURE_SPEF_FAST)

set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/6_final.odb"}]
suppress_message STA 1111
suppress_message STA 1140
puts "case: reading $file"
read_stage_corners $file {slow SS typical TT fast FF}
set block [ord::get_db_block]
set db [ord::get_db]

# Find the write clock pin of payload bank 8 and the clk port's net
set pin ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $payload_master && [regexp {u_bank8$} [$inst getName]]} {
        set pin [$inst findITerm wclk]
    }
}
if {$pin eq "" || $pin eq "NULL"} {
    error "measure_skew_late_macro: payload bank 8 has no wclk pin"
}
set root [[$block findBTerm clk] getNet]

# Feed the pin from the clk port through a chain of hold buffers standing at the pin,
# long enough to arrive later than any tree-driven sink of an unbuffered placed database
set length 250
set master [$db findMaster HB1xp67_ASAP7_75t_R]
set box [$pin getBBox]
set net $root
for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $master measure_case_delay_$index]
    set next [odb::dbNet_create $block measure_case_delay_${index}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $next
}
set sink [$pin getName /]
$pin disconnect
$pin connect $net
puts "case: $sink now behind $length buffers from the clk port"

# Run the measurement on the copy; it must fail with that pin as the latest sink
set status [catch {source flow/measure_skew.tcl} message]
puts "case: measurement returned: $message"
if {$status && [string match "*latest $sink)*" $message]} {
    puts "PASS measure_skew_late_macro: the measurement failed with $sink as the latest clk sink"
} else {
    error "measure_skew_late_macro: the measurement did not fail on $sink"
}
