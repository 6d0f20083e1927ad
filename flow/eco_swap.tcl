# Flavor swaps applied to the routed database, in a session of its own
source [file join [file dirname [info script]] common.tcl]

# The timing repair's session keeps the router's database callbacks, which drop the detailed wires of every
# net on a swapped cell. Here the swaps that it chose are made on a fresh copy, whose wires stay as they are.
read_stage $out/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $::env(ECO_SWAPS)]
set swaps 0
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
        error "cannot swap $name to $master"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch $keep
    incr swaps
}
close $file
puts "Applied $swaps flavor swaps"
write_db $out/5_2_eco.odb
