# clock periods and port budgets of the grade
source [file join [file dirname [info script]] grade_1300.tcl]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
# clk_evt is divided from the core PLL with the same rising edge, so it is timed with clk_core
create_clock -name clk_evt -period $event_period -waveform [list 0 $core_period] [get_ports clk_evt]
create_clock -name clk_fab -period 714.2 [get_ports clk_fab]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The tester holds scan_mode, scan_en and the scan clock low in functional mode, so the
# clock muxes pass the functional clocks and every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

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

# port budgets against the mean clock arrival at the top's registers of each clock
source /opt/signoff/sdc.tcl

# clk_core: lookup ports, north edge
set core [at_mean_arrival clk_core]
set lookup_in [get_ports {lookup*_req_valid lookup*_req_index*}]
set_input_delay {*}$core -max $lookup_in_max $lookup_in
set_input_delay {*}$core -min $lookup_in_min $lookup_in
set lookup_out [get_ports {lookup*_rsp_valid lookup*_rsp_entry* lookup*_rsp_flags*}]
set_output_delay {*}$core -max $lookup_out_max $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# clk_evt: events and completions, south edge
set event [at_mean_arrival clk_evt]
set event_in [get_ports {evt_valid evt_data* cpl_ready}]
set_input_delay {*}$event -max $event_max $event_in
set_input_delay {*}$event -min 0 $event_in
set event_out [get_ports {evt_ready cpl_valid cpl_data*}]
set_output_delay {*}$event -max $event_max $event_out
set_output_delay {*}$event -min 0 $event_out

# pclk: APB, south edge
set apb [at_mean_arrival pclk]
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# clk_fab: descriptor bus, west to east
set fabric [at_mean_arrival clk_fab]
set_input_delay {*}$fabric -max 320 [get_ports desc_in*]
set_input_delay {*}$fabric -min 0 [get_ports desc_in*]
set_output_delay {*}$fabric -max 320 [get_ports desc_out*]
set_output_delay {*}$fabric -min 0 [get_ports desc_out*]

# scan ports
# The scan flops' SI pins are timed whatever scan_en is, so each scan port is timed on
# its chain's functional clock. Chains 0 to 15 run through the lanes on
# clk_core, 16 and 17 hold the clk_fab flops, 18 the clk_evt flops and 19 the pclk flops.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
# The specification sets no functional budget for scan ports, as scan_clk runs only in
# shift. Chains 0 to 15 take the figure of the top's sign-off configuration, which
# leaves their first links room for the 420 um to lane 0.
set_input_delay {*}$core -max $scan_core_max $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $scan_core_max $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max 320 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$fabric -max 320 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$event -max $event_max [get_ports scan_in[18]]
set_input_delay {*}$event -min 0 [get_ports scan_in[18]]
set_output_delay {*}$event -max $event_max [get_ports scan_out[18]]
set_output_delay {*}$event -min 0 [get_ports scan_out[18]]
set_input_delay {*}$apb -max 5000 [get_ports scan_in[19]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[19]]
set_output_delay {*}$apb -max 5000 [get_ports scan_out[19]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[19]]

# asynchronous resets
# Each reset is synchronized in its own domain, so its input needs only a bound of one
# period of the synchronizing clock, and no hold check.
set_input_delay -clock clk_evt 0 [get_ports {rst_core_n rst_evt_n}]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $event_period -ignore_clock_latency -from [get_ports {rst_core_n rst_evt_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_evt_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# pclk and clk_core
# The APB command crosses by a four-phase request and acknowledge through two-flop
# synchronizers, with the command and data held while the request is high. The paths
# are bounded to one clk_core period so that the held bits settle before the synchronized
# request or acknowledge is seen, and they have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
