# Synthesis
yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# Read the cell and macro libraries
puts "synth: reading libraries and RTL"
set vts [concat $vt_default $vt_others]
set cell_libs [liberty_files $synth_corner $vts]
set macro_libs [list $lib_dir/$payload_master.lib $lib_dir/$header_master.lib]
foreach file [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $file
}

# Keep the macros, whose outputs Yosys sees no use for
setattr -mod -set keep 1 =$payload_master =$header_master

# Read the design
foreach file [lsort [glob rtl/*.v]] {
    read_verilog -defer $file
}
chparam -set HEADER_ENTRIES $header_entries $design_top
hierarchy -check -top $design_top

# Elaborate and optimize each unit
puts "synth: elaborating $design_top with HEADER_ENTRIES $header_entries"
synth -top $design_top -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
yosys rename -wire

# Give every register bank with an enable a leaf clock gate.
# A bank with reset over enable is first turned into enable over reset, so its gate also opens while the reset is asserted.
# Banks under four bits keep a hold mux, since a gate loads the clock about as much as five flops.
puts "synth: clock gates"
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFCE_P??P_} 01 -cell {$_DFF_PN?_} 01
opt_merge
opt_clean
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bits
opt_clean

# Report each unit in generic gates and flops
tee -q -o $reports/synth_units.txt stat

# Flatten before mapping, so that ABC sees the issue loop whole across the configuration, scheduler, entry table and credit units.
# Mapped unit by unit, each part of it took the whole period, and the placed worst slack was 110 ps worse.
puts "synth: flattening"
flatten
set sync_file [open $out/1_synth_sync.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
    set cell [lindex [split $scope /] 1]
    set module [rtlil::get_attr -string $design_top $cell module]
    regsub {^\$paramod(\$[0-9a-f]+)?\\([^\\]+).*$} $module {\2} module
    if {$module in $sync_modules} {
        puts $sync_file $cell
    }
}
close $sync_file
delete t:\$scopeinfo
opt_clean -purge

# Map the registers to the default flavor
puts "synth: mapping registers to $vt_default"
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [liberty_files $synth_corner $vt_default] end] {*}$dont_use_args
opt

# Map the logic for the core clock at the slow corner.
# ABC gets every flavor, default first, and takes a faster one only where the delay target needs it.
puts "synth: mapping logic to [join $synth_logic_vts {, }]"
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
set logic_args {}
foreach file [liberty_files $synth_corner $synth_logic_vts] {
    lappend logic_args -liberty $file
}
setundef -zero
abc -D $clock_period -constr $out/abc.constr {*}$logic_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell
splitnets
opt_clean -purge
check -assert -mapped

# Report cells by type, area and flavor
set stat_args {}
foreach file [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $file
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
set vt_report [open $reports/synth_vt.txt w]
set counts {}
foreach {vt tag} {RVT R LVT L SLVT SL} {
    set found [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$tag]]
    dict set counts $vt [expr {$found eq "" ? 0 : [llength [split $found \n]]}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
foreach vt [dict keys $counts] {
    puts $vt_report [format "%-5s %7d %6.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
close $vt_report
puts "synth: [dict get $counts RVT] RVT, [dict get $counts LVT] LVT, [dict get $counts SLVT] SLVT cells"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
