# Hazelwood-EGQ scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aon_clk -period 10000 [get_ports aon_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk aon_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aon_clk}]

# Test controls
# Shift holds scan enable and test mode high, so every scan flop takes its scan input and the reset synchronizers pass the reset through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port budgets from the mean clock arrival, 40% of the period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set aon_clock [at_mean_arrival aon_clk]

# Scan chains 0 to 15 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Scan chain 16 on aon_clk
set_input_delay {*}$aon_clock -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$aon_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$aon_clock -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$aon_clock -min 0 [get_ports {scan_out[16]}]

# Core interfaces
set core_inputs [get_ports {xbar_valid xbar_sop xbar_eop xbar_vc* xbar_type* xbar_data* link_ready fc_valid fc_vc* fc_type* fc_hdr* fc_data*}]
set core_outputs [get_ports {xbar_ready xbar_accept* link_valid link_sop link_eop link_vc* link_type* link_poison link_data* fc_ready err_ecc_corrected err_ecc_uncorrectable err_malformed}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Power manager
set pm_inputs [get_ports pm_sleep_req]
set pm_outputs [get_ports {pm_sleep_ack pm_idle}]
set_input_delay {*}$aon_clock -max 4000 $pm_inputs
set_input_delay {*}$aon_clock -min 0 $pm_inputs
set_output_delay {*}$aon_clock -max 4000 $pm_outputs
set_output_delay {*}$aon_clock -min 0 $pm_outputs

# Clock crossings
# The chains never mix clocks, but the synchronizers stay out of the chains and still capture across the two clocks while shifting.
# Bound every crossing to one core period as in functional mode, and leave hold unchecked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aon_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks aon_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aon_clk]
set_false_path -hold -from [get_clocks aon_clk] -to [get_clocks clk]

# Resets
# With test mode high the reset synchronizers are transparent, so both resets reach the registers directly and asynchronously to either clock.
# Bound them like a crossing, to one core period, and leave hold unchecked since no clock launches them.
# The core reset also gates xbar_ready, xbar_accept, link_valid and fc_ready directly. Those paths are bound
# to the shift period instead, so that they keep the 40% output budget that every other port has here.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n aon_rst_n}] -to [all_registers]
set_max_delay 10000 -from [get_ports {rst_n aon_rst_n}] -to [all_outputs]
set_false_path -hold -from [get_ports {rst_n aon_rst_n}]
