# Trial placement and timing of the issue side
set out $::env(UNIT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Read the technology, the LVT and SLVT cells, and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $out/issue_side.v
link_design issue_side

# Constrain as in the unit STA
create_clock -name clk -period 1250 [get_ports {clk gclk}]
set_clock_uncertainty 38 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk gclk}]]
set_input_delay 100 -clock clk $inputs
set_input_delay 625 -clock clk [get_ports {fc_valid fc_vc* fc_type* fc_hdr* fc_data*}]
set_input_delay 300 -clock clk [get_ports iss_ready]
set_output_delay 500 -clock clk [get_ports fc_ready]
set_load 3.0 [all_outputs]
source $platform/setRC.tcl

# Place the unit alone at 55% utilization
puts "place: floorplan and global placement"
initialize_floorplan -utilization 55 -aspect_ratio 1.0 -core_space 2.16 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.62
estimate_parasitics -placement

# Buffer large fanouts and fix slew, then legalize
puts "place: repair_design"
repair_design
detailed_placement
estimate_parasitics -placement

# Report the issue loop by its endpoints, then the scan paths that feed it
proc path_to {pattern file} {
    set ends [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"]
    report_checks -path_delay max -from [all_registers -clock_pins] -to $ends \
        -format full -fields {fanout} -digits 0 > $file
}
proc report_groups {tag} {
    set out $::out
    path_to {entry_table.age* entry_table.dep* entry_table.valid*} $out/${tag}_loop_matrix.txt
    path_to {sched.fifo_data* sched.fifo_valid*} $out/${tag}_loop_fifo.txt
    path_to {credit.queue*used*} $out/${tag}_loop_credit.txt
    path_to {sched.at_or_after* sched.order_* sched.last_*} $out/${tag}_loop_pointer.txt
    path_to {credit.credit_*} $out/${tag}_scan_credit.txt
    path_to {entry_table.entry_* entry_table.head_ready* entry_table.next_ready* entry_table.posted_wait* entry_table.head_need* entry_table.next_need*} $out/${tag}_scan_ready.txt
}
report_groups design

# Let the resizer upsize and swap Vt on the worst paths, as the block flow
# will, asking for the 80 ps skew budget as margin
puts "place: repair_timing"
repair_timing -setup -setup_margin 80
detailed_placement
estimate_parasitics -placement
report_groups timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 0 > $out/place_ends.txt
report_wns > $out/place_summary.txt
report_tns >> $out/place_summary.txt
report_design_area >> $out/place_summary.txt

# Count cells by threshold voltage
set vt_count [dict create LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr vt_count SLVT
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr vt_count LVT
    }
}
set summary [open $out/place_summary.txt a]
puts $summary "cells LVT [dict get $vt_count LVT] SLVT [dict get $vt_count SLVT]"
close $summary
write_db $out/issue_side_placed.odb
puts "place: reports in $out"
