# Functional constraints, shared by the flow and the functional sign-off mode
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 7.13 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 25.0 [get_ports hclk]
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

# hit streams, west edge
set core [at_mean_arrival clk_core]
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set_input_delay {*}$core -max 2.5 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max 2.5 [get_ports hit*_ready]
set_output_delay {*}$core -min 0.0 [get_ports hit*_ready]

# stub stream, east edge
set_input_delay {*}$core -max 3.6 [get_ports stub_ready]
set_input_delay {*}$core -min 0.0 [get_ports stub_ready]
set_output_delay {*}$core -max 3.6 [get_ports {stub_valid stub_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {stub_valid stub_data[*]}]

# AHB-Lite slave, south edge
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus -max 10.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# scan and test ports, south edge, on the bus clock like their neighbours
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$bus -max 10.0 $test_inputs
set_input_delay {*}$bus -min 0.0 $test_inputs
set_output_delay {*}$bus -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$bus -min 0.0 [get_ports scan_out[*]]

# The scan inputs reach clk_core registers through the scan multiplexers, so they cross clocks.
# Their bound is the 10 ns port budget plus one core period, because set_max_delay counts the
# external delay.
set_max_delay -ignore_clock_latency 17.13 -from [get_ports scan_in[*]] -to [get_clocks clk_core]

# resets
# Both resets are asserted asynchronously and released through a synchronizer of their own
# domain, so they have no input delay. Bound their way to the reset pins to one core period.
set_max_delay -ignore_clock_latency 7.13 -from [get_ports {rst_core_n hresetn}]

# A reset is held for at least 16 hclk cycles, so no hold check applies at its reset pins.
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

source constraints/crossings.sdc
