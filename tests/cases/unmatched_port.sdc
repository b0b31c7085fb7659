# Bad input for the flow: the flow SDC and a budget on a fifth hit plane that does not exist
source constraints/oviedo_tsb.sdc
set_input_delay -clock clk_core -max 2.5 [get_ports hit4_valid]
