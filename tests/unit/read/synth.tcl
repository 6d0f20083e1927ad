# Trial synthesis of the top
yosys -import

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out build/unit_read/synth
file mkdir $out

set cells [list \
  $nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set seq $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the cells and macros as black boxes, then the RTL
read_liberty -lib $seq
read_liberty -lib $nldm/fakeregfile_128x64.lib
read_liberty -lib $nldm/fakeregfile_64x64.lib
foreach file [glob rtl/*.v] {
  read_verilog -defer $file
}
hierarchy -check -top hazelwood_egq

# Synthesize flat and report the generic netlist
synth -top hazelwood_egq -flatten
tee -o $out/generic_stat.txt stat

# Put leaf gates on enabled banks, then map flops and logic at SS
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap -liberty $seq -dont_use *x1p* -dont_use *xp* -dont_use DFFHQx4* -dont_use ASYNC*
set abc_args [list -D 1250]
foreach lib $cells {
  lappend abc_args -liberty $lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
}
abc {*}$abc_args
opt_clean

# Report cells and area; stat reads only plain Liberty, so unpack the cell libraries first
set plain [list -liberty $seq]
foreach lib $cells {
  set unpacked $::env(TMPDIR)/[file rootname [file tail $lib]]
  exec gzip -dc $lib > $unpacked
  lappend plain -liberty $unpacked
}
tee -o $out/mapped_stat.txt stat {*}$plain
write_verilog -noattr $out/hazelwood_egq_mapped.v
