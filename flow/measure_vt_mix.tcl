# Vt mix measurement
source [file join [file dirname [info script]] settings.tcl]

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set file [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$out/6_final.odb"}]
set name slvt_share
if {[catch {
    # Read the database, unless a case has loaded a copy already
    if {[ord::get_db_block] eq "NULL"} {
        if {![file exists $file]} {
            error "$file not found"
        }
        puts "Measuring the Vt mix on $file"
        read_db $file
    } else {
        puts "Measuring the Vt mix on the loaded database"
    }

    # Count the standard cells by flavor, leaving out taps, fill and decap
    set flavors {R 0 L 0 SL 0}
    set physical 0
    set unknown {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell [$master getName]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            incr physical
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
            dict incr flavors $flavor
        } else {
            lappend unknown $cell
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavors]]
    puts "$cells standard cells, $physical taps, fill and decap left out"
    foreach {flavor label} {R RVT L LVT SL SLVT} {
        set count [dict get $flavors $flavor]
        puts [format "%-5s %7d %6.2f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
    }
    if {[llength $unknown]} {
        error "[llength $unknown] cells of no known flavor, such as [lindex [lsort -unique $unknown] 0]"
    }
    if {$cells == 0} {
        error "no standard cells"
    }
    set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
    puts [format "FIGURE %s %.2f" $name $slvt]

    # Hold SLVT to its share of the cell count
    if {$slvt > $slvt_max_pct} {
        error [format "SLVT is %.2f%% of the standard cells, over %.0f%%" $slvt $slvt_max_pct]
    }
} reason]} {
    puts "FAIL $name: $reason"
    error "$name: $reason"
}
puts "PASS $name"
