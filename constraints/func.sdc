# Broadcloth-AOA functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 709.2 [get_ports clk]
set_clock_uncertainty -setup 21.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Scan shift is off in this mode; the shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# SRS stream, 40% of clk
set srs_inputs [get_ports {srs_tdata[*] srs_tuser[*] srs_tlast srs_tvalid}]
set_input_delay {*}$core_clock -max 283.7 $srs_inputs
set_input_delay {*}$core_clock -min 0 $srs_inputs
set_output_delay {*}$core_clock -max 283.7 [get_ports srs_tready]
set_output_delay {*}$core_clock -min 0 [get_ports srs_tready]

# DSP streams, 55% of clk
set dsp_inputs [get_ports {dsp_cov_tready dsp_inv_tdata[*] dsp_inv_tuser[*] dsp_inv_tlast dsp_inv_tvalid}]
set dsp_outputs [get_ports {dsp_cov_tdata[*] dsp_cov_tuser[*] dsp_cov_tlast dsp_cov_tvalid dsp_inv_tready}]
set_input_delay {*}$core_clock -max 390.1 $dsp_inputs
set_input_delay {*}$core_clock -min 0 $dsp_inputs
set_output_delay {*}$core_clock -max 390.1 $dsp_outputs
set_output_delay {*}$core_clock -min 0 $dsp_outputs

# Result stream, 45% of clk
set_input_delay {*}$core_clock -max 319.2 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0 [get_ports res_tready]
set_output_delay {*}$core_clock -max 319.2 [get_ports {res_tdata[*] res_tvalid}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_tdata[*] res_tvalid}]

# Register port, 50% of reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, 50% of the clock of each chain (chain 15 is on reg_clk)
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 354.6 $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set_output_delay {*}$core_clock -max 354.6 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$register_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and reg_clk
# The handshake levels pass through two-flop synchronizers, the fields that they
# qualify are held stable while a level is up, and the core reset state enters
# the register domain through a synchronizer too. Every such path is bounded to
# one core period so that the fields settle before the level is seen, and hold
# is not checked because the two clocks have no phase relation.
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 709.2 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Raw resets
# rst_n and reg_rst_n are asynchronous at the port and enter reset
# synchronizers. They arrive at the clock edge and are bounded to one core
# period like the crossings, with no hold check because they have no clock.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
set_max_delay 709.2 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
