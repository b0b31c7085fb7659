# Bad input for the flow: the flow SDC without the budget of the stub outputs
source constraints/oviedo_tsb.sdc
unset_output_delay -clock clk_core [get_ports {stub_valid stub_data[*]}]
