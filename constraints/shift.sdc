# Danube-duc scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

# The chip may leave up to 20 ps between the clk and aclk pins, either way.
set_clock_latency -source -early -20 [get_clocks aclk]
set_clock_latency -source -late 20 [get_clocks aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift: resets bypass their synchronizers and every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, because with test_mode high they
# reach every register straight from the pins.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports aresetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk aclk}]
set_load 10 [all_outputs]
set_load 20 [get_ports {ifft_rd_data[*] ifft_rd_data_valid ifft_block_ready[*]}]

set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Scan chains, south edge
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$aclk_outside -max 2000 [get_ports scan_in[7]]
set_input_delay {*}$aclk_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$aclk_outside -max 2000 [get_ports scan_out[7]]
set_output_delay {*}$aclk_outside -min 0 [get_ports scan_out[7]]

# The tester drives the resets and every other port with the same 2 ns window as the chains.
set clk_inputs [get_ports {cb_valid cb_data[*] cb_carrier[*] cb_block[*] ifft_rd_req ifft_rd_path ifft_rd_addr[*] ifft_smp_*}]
set clk_outputs [get_ports {cb_ready ifft_rd_data[*] ifft_rd_data_valid ifft_block_ready[*] smp_*}]
set_input_delay {*}$clk_outside -max 2000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set aclk_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set aclk_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}$aclk_outside -max 2000 $aclk_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_inputs
set_output_delay {*}$aclk_outside -max 2000 $aclk_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_outputs
