# Trial timing of the issue side at SS
set out $::env(UNIT_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read LVT and SLVT cells at SS, 0.63 V, 100 C
foreach vt {LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out/issue_side.v
link_design issue_side

# Constrain both clock pins as one ideal 1.25 ns clock
# The group clock is the core clock behind a root gate, so with ideal clocks
# the two are in phase.
create_clock -name clk -period 1250 [get_ports {clk gclk}]
set_clock_uncertainty 38 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk gclk}]]

# Take unit inputs from registers of the neighbouring units
set_input_delay 100 -clock clk $inputs
set_input_delay 625 -clock clk [get_ports fc_*]
set_input_delay 300 -clock clk [get_ports iss_ready]
set_output_delay 500 -clock clk [get_ports fc_ready]
set_load 3.0 [all_outputs]

# Report the worst paths between registers, and the longest cell chain
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 1 -format full -digits 0 > $out/sta_loop.txt
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 0 > $out/sta_ends.txt
report_tns > $out/sta_summary.txt
report_wns >> $out/sta_summary.txt
puts "sta: reports in $out"
