# clock periods and port budgets of the grade
source [file join [file dirname [info script]] grade_1300.tcl]

# clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Each clock mux passes scan_clk to its own tree in shift. A generated clock on each mux
# output keeps the four trees apart, so that paths between them can be bounded below.
create_generated_clock -name shift_core -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_core_mux.u_mux/Y]
create_generated_clock -name shift_evt -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_evt_mux.u_mux/Y]
create_generated_clock -name shift_fab -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_fab_mux.u_mux/Y]
create_generated_clock -name shift_pclk -source [get_ports scan_clk] -divide_by 1 [get_pins u_pclk_mux.u_mux/Y]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds scan_mode and scan_en high throughout shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The muxes select scan_clk in shift, so the functional clocks reach no register. They
# are held low here so that they need neither a clock nor an input delay.
set_case_analysis 0 [get_ports {clk_core clk_evt clk_fab pclk}]

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one Liberty view for every corner, so their delays carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# port budgets against the mean arrival of each tree's shift clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival shift_core]
set event [at_mean_arrival shift_evt]
set fabric [at_mean_arrival shift_fab]
set apb [at_mean_arrival shift_pclk]

# scan ports, south edge
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 1000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 1000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$event -max 1000 [get_ports scan_in[18]]
set_input_delay {*}$event -min 0 [get_ports scan_in[18]]
set_output_delay {*}$event -max 1000 [get_ports scan_out[18]]
set_output_delay {*}$event -min 0 [get_ports scan_out[18]]
set_input_delay {*}$apb -max 1000 [get_ports scan_in[19]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[19]]
set_output_delay {*}$apb -max 1000 [get_ports scan_out[19]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[19]]

# functional ports keep their budgets on their own tree
set lookup_in [get_ports {lookup*_req_valid lookup*_req_index*}]
set_input_delay {*}$core -max $lookup_in_max $lookup_in
set_input_delay {*}$core -min $lookup_in_min $lookup_in
set lookup_out [get_ports {lookup*_rsp_valid lookup*_rsp_entry* lookup*_rsp_flags*}]
set_output_delay {*}$core -max $lookup_out_max $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

set event_in [get_ports {evt_valid evt_data* cpl_ready}]
set_input_delay {*}$event -max $event_max $event_in
set_input_delay {*}$event -min 0 $event_in
set event_out [get_ports {evt_ready cpl_valid cpl_data*}]
set_output_delay {*}$event -max $event_max $event_out
set_output_delay {*}$event -min 0 $event_out

set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -max 1000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -max 1000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

set_input_delay {*}$fabric -max 320 [get_ports desc_in*]
set_input_delay {*}$fabric -min 0 [get_ports desc_in*]
set_output_delay {*}$fabric -max 320 [get_ports desc_out*]
set_output_delay {*}$fabric -min 0 [get_ports desc_out*]

# asynchronous resets
# The synchronized resets are held inactive in shift, and the raw resets are bounded to
# one scan clock period with no hold check, as in functional mode.
set_input_delay -clock shift_evt 0 [get_ports {rst_core_n rst_evt_n}]
set_input_delay -clock shift_pclk 0 [get_ports presetn]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_evt_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_evt_n presetn}]

# between the trees
# No chain crosses from one tree to another, and with scan_en held high the scan flops take
# SI, so the only paths left between the shift clocks run from the clk_evt and pclk trees
# into clk_core endpoints that are not scan flops. Shift never captures them, so they are
# bounded to one scan clock period with no hold check, to avoid hold buffers for tree
# offsets that shift never sees. No path runs from the clk_core tree into the others once
# the chains are stitched, and the clk_fab tree meets none.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks {shift_evt shift_pclk}] -to [get_clocks shift_core]
set_false_path -hold -from [get_clocks {shift_evt shift_pclk}] -to [get_clocks shift_core]
