# Trial synthesis of one issue-side unit
yosys -import

set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# The issue loop may use LVT and SLVT cells, so map logic to both at SS
set logic_libs {}
foreach vt {LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        lappend logic_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
set seq_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}

# Read the units and the harness
read_liberty -lib $seq_lib
foreach file {rtl/egq_entry_table.v rtl/egq_sched.v rtl/egq_credit.v tests/unit/issue/issue_side.v} {
    read_verilog -defer $file
}
if {$top ne "egq_credit"} {
    chparam -set HEADER_ENTRIES 48 $top
}
hierarchy -check -top $top
synth -top $top -flatten -run :fine
opt -fast -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
yosys rename -wire

# Gate every enabled bank of four bits or more, as the block flow does
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFCE_P??P_} 01
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# Map flops and logic at SS for the 1.25 ns clock
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use *ASR* {*}$dont_use
opt
set abc_args [list -D 1250]
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
setundef -zero
abc {*}$abc_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets -ports
opt_clean -purge

# Report cells and area from unpacked libraries, since stat reads plain Liberty only
set stat_args [list -liberty $seq_lib]
foreach lib $logic_libs {
    set plain $out/[file rootname [file tail $lib]]
    if {![file exists $plain]} {
        exec gzip -dc $lib > $plain
    }
    lappend stat_args -liberty $plain
}
tee -q -o $out/${top}_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/${top}.v
puts "synth: $top written to $out/${top}.v"
