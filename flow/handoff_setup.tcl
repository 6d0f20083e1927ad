# Hand-off session setup
source [file join [file dirname [info script]] common.tcl]

set handoff $out/handoff
set handoff_corners {SS TT FF}
file mkdir $handoff/work

# Read the technology and the cells at the given corners, then the final database.
# One corner is read as the default; several get a named corner each.
proc read_corners {corners} {
    global tech_lef platform_dir payload_master header_master vt_default vt_others out
    suppress_message STA 1212
    if {[llength $corners] > 1} {
        # The corners' cells differ in a few arcs, and each corner reads the register files again
        suppress_message STA 1111
        suppress_message STA 1140
        define_corners {*}$corners
    }
    read_lef $tech_lef
    foreach lef [cell_lefs [concat $vt_default $vt_others]] {
        read_lef $lef
    }
    read_lef $platform_dir/lef/$payload_master.lef
    read_lef $platform_dir/lef/$header_master.lef
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [liberty_files $corner [concat $vt_default $vt_others]] {
            read_liberty {*}$option $lib
        }
        # The register files have a typical view only, which serves every corner
        read_liberty {*}$option [macro_lib $payload_master]
        read_liberty {*}$option [macro_lib $header_master]
    }
    read_db $out/6_final.odb
}

# Read each corner's hand-off SPEF
proc read_corner_spefs {corners} {
    global handoff design_top
    foreach corner $corners {
        set file $handoff/${design_top}_$corner.spef
        if {![file exists $file]} {
            error "$file is missing"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner $file
        } else {
            read_spef $file
        }
    }
}

# Copy an SDC without the commands that the rules drop, and stop on a command that they do not name.
# The rules give each command keep or drop, or a list of {pattern keep|drop} pairs tried in turn on the line.
proc filter_sdc {source target rules} {
    set input [open $source]
    set lines [split [read $input] \n]
    close $input
    set kept {}
    set dropped 0
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            lappend kept $line
            continue
        }
        regexp {^\s*(\S+)} $line -> command
        if {![dict exists $rules $command]} {
            error "$source:$number: no rule for $command"
        }
        set action [dict get $rules $command]
        if {$action ni {keep drop}} {
            set choices $action
            set action ""
            foreach {pattern choice} $choices {
                if {[regexp -- $pattern $line]} {
                    set action $choice
                    break
                }
            }
            if {$action eq ""} {
                error "$source:$number: no rule for the line $line"
            }
        }
        if {$action eq "keep"} {
            lappend kept $line
        } else {
            incr dropped
        }
    }
    set output [open $target w]
    puts -nonewline $output [join $kept \n]
    close $output
    return $dropped
}

# Return the top-level pin of a port
proc port_pin {port} {
    return [sta::get_port_pin_error port [get_ports $port]]
}
