# Hand-off SDC read as shipped, for the hand-off check
source [file join [file dirname [info script]] handoff_setup.tcl]

set mode $::env(HANDOFF_MODE)
set handoff_sdc $handoff/${design_top}_$mode.sdc
file mkdir $handoff/check
set target $handoff/check/sdc_$mode.txt
set output [open $target w]
puts $output "mode $mode"

read_corners SS
read_corner_spefs SS

# Read the SDC with no sign-off helper loaded; any warning fails
step "constraints"
if {[catch {read_constraints $handoff_sdc} message]} {
    puts $output "fail read: $message"
    close $output
    error $message
}
puts $output "read clean"

# Every endpoint and port must be constrained in functional mode. Shift holds scan enable high, which
# leaves the functional inputs and the clock gates' enables untimed, so it is read for its names alone.
set failures {}
if {$mode eq "func"} {
    step "constrained"
    set failures [check_constrained]
    foreach failure $failures {
        puts $output "fail unconstrained: $failure"
    }
    if {![llength $failures]} {
        puts $output "constrained clean"
    }
}

# Record the worst slacks at SS as a sanity figure
puts $output [format "slack setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $output "end"
close $output
puts "Wrote $target: [llength $failures] failures"
