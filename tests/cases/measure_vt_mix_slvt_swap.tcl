# Vt mix measurement with half the RVT cells swapped to SLVT
source flow/settings.tcl

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/6_final.odb"}]
puts "case: reading $file"
read_db $file
set db [ord::get_db]

# Swap every second RVT logic cell to its SLVT twin, which has the same footprint and pins. The clock tree's
# buffers are kept from repair in the flow (dont_touch), and the copy leaves them as they are.
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $cell -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    if {[$inst isDoNotTouch]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "case: swapped $swapped cells from RVT to SLVT"

# Run the measurement on the copy; it must fail on the SLVT share
set status [catch {source flow/measure_vt_mix.tcl} message]
puts "case: measurement returned: $message"
if {$status && [regexp {^slvt_share: SLVT is ([0-9.]+)%} $message -> share] && $share > $slvt_max_pct} {
    puts "PASS measure_vt_mix_slvt_swap: the measurement failed at $share% SLVT"
} else {
    error "measure_vt_mix_slvt_swap: the measurement did not fail with $swapped cells swapped to SLVT"
}
