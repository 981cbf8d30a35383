# clock periods and port budgets of the grade
source [file join [file dirname [info script]] grade_1300.tcl]

# clocks
# In shift the top's clock mux passes the scan clock to the clk_core pin.
create_clock -name scan_clk -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held high by the tester throughout shift
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has one Liberty view for every corner, so its delays carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# scan, south edge
set_input_delay {*}$shift -max 1000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$shift -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$shift -max 1000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# functional ports keep their budgets, so that the boundary hold is the same in both modes
set lookup_in [get_ports {lookup_req_valid lookup_req_index*}]
set_input_delay {*}$shift -max $lane_lookup_in_max $lookup_in
set_input_delay {*}$shift -min $lookup_in_min $lookup_in
set lookup_out [get_ports {lookup_rsp_valid lookup_rsp_entry* lookup_rsp_flags*}]
set_output_delay {*}$shift -max $lane_lookup_out_max $lookup_out
set_output_delay {*}$shift -min 0 $lookup_out

set south_in [get_ports {rst_n slice_valid slice_bits* slice_block* slice_adjacency* slice_replacement* slice_op* slice_last
    table_req_valid table_req_op* table_req_index* table_req_data*}]
set_input_delay {*}$shift -max $lane_south_max $south_in
set_input_delay {*}$shift -min 0 $south_in
set south_out [get_ports {slice_credit lane_done lane_uncorrectable table_rsp_valid table_rsp_data*}]
set_output_delay {*}$shift -max $lane_south_max $south_out
set_output_delay {*}$shift -min 0 $south_out
