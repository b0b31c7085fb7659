# Clock-domain crossings and asynchronous resets, shared by every mode

# Paths between clk_core and hclk end in a synchronizer or in data held stable by the toggle
# handshake. Bound them to one core period so that the bits of a word arrive within one sampling
# edge of each other.
set_max_delay -ignore_clock_latency 7.13 -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.13 -from [get_clocks clk_core] -to [get_clocks hclk]

# Hold has no meaning between the two unrelated clocks: the synchronizers and the handshake
# cover the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
