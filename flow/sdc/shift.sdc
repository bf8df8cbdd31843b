# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Shift holds test mode high, which keeps the reset synchronizers' outputs inactive. scan_en is left free
# and timed as an input, so that its switching between shift and capture is checked at every scan flop and
# clock gate, and the clock gates pass their clock to the registers behind them.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# core_clk ports
set core_inputs [get_ports {req_valid req_handle[*] req_va[*] req_len[*] req_tag[*] seg_ready pcpl_valid pcpl_tag[*] pcpl_status[*] cpl_ready fetch_req_ready fetch_rsp_valid fetch_rsp_data[*] fetch_rsp_id[*]}]
set core_outputs [get_ports {req_ready seg_valid seg_pa[*] seg_len[*] seg_tag[*] seg_last pcpl_ready cpl_valid cpl_tag[*] cpl_status[*] fetch_req_valid fetch_req_addr[*] fetch_req_id[*] fetch_rsp_ready}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk ports
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register -max 3000 $csr_inputs
set_input_delay {*}$register -min 0 $csr_inputs
set_output_delay {*}$register -max 3000 $csr_outputs
set_output_delay {*}$register -min 0 $csr_outputs

# scan chains, 0 to 14 on core_clk and 15 on reg_clk
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# resets
# The resets are asynchronous inputs, caught only by the reset synchronizers, whose outputs test_mode holds
# inactive. Their delay is bounded to one period and the removal check is not used.
set_input_delay {*}$core -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$register -max 3000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between core_clk and reg_clk
# The clocks stay asynchronous in shift. Data paths between them end on scan flops that take their scan
# input, so their delay is bounded to one period and hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
