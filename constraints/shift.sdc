# Scan shift mode for sign-off, at 20 MHz on both clocks
source /opt/signoff/sdc.tcl

# Shift enable and test mode stay high for the whole shift. Test mode opens the clock gates and
# takes the resets straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released for the whole shift. With test mode bypassing the reset
# synchronizers, a reset port would otherwise be timed as data into the other clock's synchronizer.
set_case_analysis 1 [get_ports {rst_core_n hresetn}]

# clk_core
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.21 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]
set_load 0.020 [get_ports {stub_valid stub_data[*] stub_ready}]

# Every port has 10 ns in and out, on the clock of the registers behind it. Chains 0 to 6 shift
# on clk_core and chain 7 on hclk.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {hit*_valid hit*_data[*] stub_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hit*_ready stub_valid stub_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7] scan_en test_mode}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_input_delay {*}$bus -max 10.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

source constraints/crossings.sdc
