# Danube-duc functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 [get_ports aclk]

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

# Test controls are held low in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The hand-off timing models are written without the clock ports' driver, which a model
# would count into every arc.
if { ![info exists ::env(DUC_VIEWS)] } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk aclk}]
}
set_load 10 [all_outputs]
set_load 20 [get_ports {ifft_rd_data[*] ifft_rd_data_valid ifft_block_ready[*]}]

set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Carrier bus, west edge
set cb_inputs [get_ports {cb_valid cb_data[*] cb_carrier[*] cb_block[*]}]
set_input_delay {*}$clk_outside -max 450 $cb_inputs
set_input_delay {*}$clk_outside -min 0 $cb_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports cb_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports cb_ready]

# IFFT link, east edge
set ifft_inputs [get_ports {ifft_rd_req ifft_rd_path ifft_rd_addr[*] ifft_smp_*}]
set ifft_outputs [get_ports {ifft_rd_data[*] ifft_rd_data_valid ifft_block_ready[*]}]
set_input_delay {*}$clk_outside -max 650 $ifft_inputs
set_input_delay {*}$clk_outside -min 0 $ifft_inputs
set_output_delay {*}$clk_outside -max 650 $ifft_outputs
set_output_delay {*}$clk_outside -min 0 $ifft_outputs

# Sample output, north edge
set_output_delay {*}$clk_outside -max 400 [get_ports smp_*]
set_output_delay {*}$clk_outside -min 0 [get_ports smp_*]

# AXI4-Lite and interrupt, south edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}$aclk_outside -max 1000 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 1000 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Scan ports carry nothing in operation, but the scan flip-flops still check their scan inputs. The ports
# get half a period so that these paths stay constrained without steering the layout.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$aclk_outside -max 1000 [get_ports scan_in[7]]
set_input_delay {*}$aclk_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$aclk_outside -max 1000 [get_ports scan_out[7]]
set_output_delay {*}$aclk_outside -min 0 [get_ports scan_out[7]]

# Resets assert asynchronously and are released through synchronizers. Only their arrival at the
# synchronizers is bounded, to one period of their own clock, and they have no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports aresetn] 2000
set_false_path -hold -from [get_ports aresetn]
