# Oviedo-TSB constraints for the flow (scan_en and test_mode are left free)
source constraints/functional.sdc

# Scan enable and test mode switch the scan multiplexers, the clock gates, the reset bypass and the
# scan outputs, so in the flow they cross into clk_core as the scan inputs do. The gated scan
# outputs cross back to the hclk budget.
set_max_delay -ignore_clock_latency 17.13 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 17.13 -from [get_clocks clk_core] -to [get_ports scan_out[*]]
