# Floorplan check on a flipped macro

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set bad $out/tests/flipped_macro.odb
file mkdir [file dirname $bad]

# Flip bank 3 about its vertical axis in a copy, so that its pins face its neighbour's back instead of its channel
puts "case: flipping u_bank3 in a copy of $out/3_place.odb"
read_db $out/3_place.odb
set bank ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {u_bank3$} [$inst getName]]} {
        set bank $inst
    }
}
if {$bank eq ""} {
    error "case: payload bank 3 not found"
}
set x0 [[$bank getBBox] xMin]
set y0 [[$bank getBBox] yMin]
set flipped [dict get {R0 MY MY R0} [$bank getOrient]]
puts "case: [$bank getName] [$bank getOrient] -> $flipped"
$bank setPlacementStatus PLACED
$bank setOrient $flipped
set moved [$bank getBBox]
lassign [$bank getOrigin] x y
$bank setOrigin [expr {$x + $x0 - [$moved xMin]}] [expr {$y + $y0 - [$moved yMin]}]
$bank setPlacementStatus FIRM
write_db $bad

# Run the check on the copy; it must fail, and on bank 3's pin sides
puts "case: running flow/check_floorplan.tcl on $bad"
set status [catch {exec env FLOW_CHECK_DB=$bad FLOW_OUT=$out openroad -no_init -no_splash -exit flow/check_floorplan.tcl 2>@1} log]
puts $log
set caught [regexp -line {^FAIL banks 4 and 3 pin sides +east east} $log]
if {$status && $caught} {
    puts "case: the check failed on the flipped bank, as it must"
    puts "1 passed, 0 failed"
} else {
    puts "case: the check did not fail on the flipped bank (exit status $status)"
    puts "0 passed, 1 failed"
    exit 1
}
