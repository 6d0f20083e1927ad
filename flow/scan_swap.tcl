# Scan flop swap
source [file join [file dirname [info script]] common.tcl]

read_stage $out/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer instances, whose flops stay out of the chains
set file [open $out/1_synth_sync.txt]
set sync_paths [split [string trim [read $file]] \n]
close $file
proc in_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach path $::sync_paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# Find the scan enable and give the scan inputs a tie until the chains are stitched
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign $tie_low_cell tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each plain flop for the scan flop of the same drive and flavor.
# swapMaster refuses masters with more pins, so the scan flop is created beside the plain one and takes over its nets and name.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} continue
    set name [$inst getName]
    if {[in_synchronizer $name]} continue
    set scan_master [$db findMaster [dict get $scan_swap_map $size]_ASAP7_75t_$flavor]
    set flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $flop rename $name
    dict incr swapped [$scan_master getName]
}

# Drive every clock gate's test enable from scan enable
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
    incr gates
}

# Count the flops whose clock comes from a gate, and list the synchronizer flops
set flops 0
set gated 0
set kept {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    incr flops
    if {[in_synchronizer [$inst getName]]} {
        lappend kept "[$inst getName] [[$inst getMaster] getName]"
    }
    set net [$clock getNet]
    foreach driver [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            incr gated
        }
    }
}

# Report the swap, and stop if a plain flop is left outside the synchronizers
set report [open $reports/2_2_scan_swap.txt w]
dict for {master count} $swapped {
    puts $report [format "%-24s %7d" $master $count]
}
puts $report [format "%-24s %7d" "clock gates on $scan_enable_port" $gates]
puts $report [format "%-24s %7d" "synchronizer flops kept" [llength $kept]]
puts $report [format "%-24s %7d of %d, %.1f%%" "flops behind a gate" $gated $flops [expr {100.0 * $gated / max($flops, 1)}]]
foreach name $kept {
    puts $report "  $name"
}
close $report
puts "Swapped [tcl::mathop::+ 0 {*}[dict values $swapped]] flops, kept [llength $kept] synchronizer flops, $gates clock gates on $scan_enable_port, $gated of $flops flops behind a gate"
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && ![in_synchronizer [$inst getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}
report_cells 2_2_scan_swap

write_db $out/2_2_scan_swap.odb
