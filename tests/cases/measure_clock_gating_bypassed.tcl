# Clock gating measurement with every clock gate bypassed
source flow/settings.tcl

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/6_final.odb"}]
puts "case: reading $file"
read_db $file

# Move the loads of each gate's output onto its clock input, so that every flop is clocked ungated. The flow
# keeps the clock tree's buffers and nets from repair (dont_touch), which forbids reconnecting them, so this
# copy in memory is released from it first.
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    incr gates
}
puts "case: bypassed $gates clock gates"
if {$gates == 0} {
    error "measure_clock_gating_bypassed: no clock gates to bypass"
}

# Run the measurement on the copy; it must find no flop behind a gate
set status [catch {source flow/measure_clock_gating.tcl} message]
puts "case: measurement returned: $message"
if {$status && [regexp {^clock_gating: 0\.00% of flops \(0 of [0-9]+\)} $message]} {
    puts "PASS measure_clock_gating_bypassed: the measurement failed with no flop behind a gate"
} else {
    error "measure_clock_gating_bypassed: the measurement did not fail with every gate bypassed"
}
