create_clock -name clk_core -period 7.13 [get_ports clk_core]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_max_transition 0.05 -clock_path [get_clocks {clk_core hclk}]
