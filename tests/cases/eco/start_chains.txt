chain 0: 11 registers, clk_core, from u_core.chain_reg_0 to u_core.chain_reg_10
