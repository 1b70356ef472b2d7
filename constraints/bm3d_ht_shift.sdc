# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode selects the scan path in every flop, opens every clock gate and holds every SRAM disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# PATCH BUS
set core_outside [at_mean_arrival clk]
set patch_inputs [get_ports {patch_data[*] patch_valid patch_start patch_x[*] patch_y[*] patch_current patch_sof patch_eof patch_feed}]
set_input_delay {*}$core_outside -max 613 $patch_inputs
set_input_delay {*}$core_outside -min 0 $patch_inputs
set_output_delay {*}$core_outside -max 613 [get_ports patch_ready]
set_output_delay {*}$core_outside -min 0 [get_ports patch_ready]

# PIXEL BUS
set pixel_outputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_end pix_feed}]
set_input_delay {*}$core_outside -max 424 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 424 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset is launched by its own clock at time zero, so that its bound below has a start and its endpoint counts as constrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n is asynchronous and reaches only the first stage of its synchronizer. Bound it to one functional core cycle and drop hold, since the second stage resolves it.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold requirement against clk.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only the first stage of its synchronizer. Bound it to one APB cycle and drop hold, since the second stage resolves it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold requirement against pclk.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Configuration and status words are held stable until the synchronized acknowledge returns, so a bound of one functional core cycle keeps their skew within the handshake.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks is covered by the handshake, not by timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the request and the configuration words from the APB side.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks is covered by the handshake, not by timing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
