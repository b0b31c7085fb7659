current_design oviedo_tsb
create_clock -name clk_core -period 7.1300 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
create_clock -name hclk -period 25.0000 [get_ports {hclk}]
set_propagated_clock [get_clocks {hclk}]
set_input_delay 2.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_voter.u_collector.stub_data[4]$_DFFE_PP_/CLK}] [get_ports {hit0_valid}]
set_case_analysis 0 [get_ports {scan_en}]
