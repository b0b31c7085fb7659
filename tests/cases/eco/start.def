VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_start ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700800 170100 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1400 BY 1 STEP 480 0 ;
COMPONENTS 29 ;
- clkbuf_root sg13g2_buf_16 + PLACED ( 4800 3780 ) N ;
- clkbuf_leaf_full sg13g2_buf_16 + PLACED ( 24960 3780 ) N ;
- clkbuf_leaf_room sg13g2_buf_16 + PLACED ( 45120 3780 ) N ;
- clock_gate sg13g2_slgcp_1 + PLACED ( 65280 3780 ) N ;
- clkbuf_leaf_gated sg13g2_buf_8 + PLACED ( 75840 3780 ) N ;
- scan_in_buffer_0 sg13g2_buf_2 + PLACED ( 90240 3780 ) N ;
- scan_en_buffer sg13g2_buf_4 + PLACED ( 95040 3780 ) N ;
- scan_out_gate_0 sg13g2_and2_1 + PLACED ( 102720 3780 ) N ;
- scan_out_buffer_0 sg13g2_buf_2 + PLACED ( 108000 3780 ) N ;
- u_core.logic_0 sg13g2_nand2_1 + PLACED ( 112800 3780 ) N ;
- u_core.logic_1 sg13g2_buf_1 + PLACED ( 116160 3780 ) N ;
- u_core.chain_reg_0 sg13g2_sdfrbp_1 + PLACED ( 4800 7560 ) FS ;
- u_core.chain_reg_1 sg13g2_sdfrbp_1 + PLACED ( 24960 7560 ) FS ;
- u_core.chain_reg_2 sg13g2_sdfrbp_1 + PLACED ( 45120 7560 ) FS ;
- u_core.chain_reg_3 sg13g2_sdfrbp_1 + PLACED ( 65280 7560 ) FS ;
- u_core.chain_reg_4 sg13g2_sdfrbp_1 + PLACED ( 85440 7560 ) FS ;
- u_core.chain_reg_5 sg13g2_sdfrbp_1 + PLACED ( 105600 7560 ) FS ;
- u_core.chain_reg_6 sg13g2_sdfrbp_1 + PLACED ( 4800 11340 ) N ;
- u_core.chain_reg_7 sg13g2_sdfrbp_1 + PLACED ( 24960 11340 ) N ;
- u_core.chain_reg_8 sg13g2_sdfrbp_1 + PLACED ( 45120 11340 ) N ;
- u_core.chain_reg_9 sg13g2_sdfrbp_1 + PLACED ( 65280 11340 ) N ;
- u_core.chain_reg_10 sg13g2_sdfrbp_1 + PLACED ( 85440 11340 ) N ;
- FILLER_0 sg13g2_fill_8 + PLACED ( 4800 15120 ) FS ;
- FILLER_1 sg13g2_fill_8 + PLACED ( 8640 15120 ) FS ;
- FILLER_2 sg13g2_fill_8 + PLACED ( 12480 15120 ) FS ;
- FILLER_3 sg13g2_fill_2 + PLACED ( 16320 15120 ) FS ;
- FILLER_4 sg13g2_fill_2 + PLACED ( 17280 15120 ) FS ;
- FILLER_5 sg13g2_fill_1 + PLACED ( 18240 15120 ) FS ;
- u_list.sram_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 240000 30240 ) N ;
END COMPONENTS
PINS 4 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 4800 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 24960 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 45120 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 65280 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD + ROUTED Metal1 440 ( 4800 3780 ) ( 676800 3780 )
    NEW Metal1 440 ( 4800 11340 ) ( 676800 11340 ) + USE POWER ;
- VSS + ROUTED Metal1 440 ( 4800 7560 ) ( 676800 7560 )
    NEW Metal1 440 ( 4800 15120 ) ( 676800 15120 ) + USE GROUND ;
END SPECIALNETS
NETS 23 ;
- clk_core ( PIN clk_core ) ( clkbuf_root A ) + USE CLOCK ;
- clknet_root ( clkbuf_root X ) ( clkbuf_leaf_full A ) ( clkbuf_leaf_room A ) ( clock_gate CLK ) + USE CLOCK ;
- clknet_leaf_full ( clkbuf_leaf_full X ) ( u_core.chain_reg_0 CLK ) ( u_core.chain_reg_1 CLK ) ( u_core.chain_reg_2 CLK ) ( u_core.chain_reg_3 CLK ) ( u_core.chain_reg_4 CLK ) ( u_core.chain_reg_5 CLK ) ( u_core.chain_reg_6 CLK ) ( u_core.chain_reg_7 CLK ) + USE CLOCK ;
- clknet_leaf_room ( clkbuf_leaf_room X ) ( u_core.chain_reg_8 CLK ) ( u_core.chain_reg_9 CLK ) + USE CLOCK ;
- clknet_gated ( clock_gate GCLK ) ( clkbuf_leaf_gated A ) + USE CLOCK ;
- clknet_leaf_gated ( clkbuf_leaf_gated X ) ( u_core.chain_reg_10 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
- scan_enable ( scan_en_buffer X ) ( u_core.chain_reg_0 SCE ) ( u_core.chain_reg_1 SCE ) ( u_core.chain_reg_2 SCE ) ( u_core.chain_reg_3 SCE ) ( u_core.chain_reg_4 SCE ) ( u_core.chain_reg_5 SCE ) ( u_core.chain_reg_6 SCE ) ( u_core.chain_reg_7 SCE ) ( u_core.chain_reg_8 SCE ) ( u_core.chain_reg_9 SCE ) ( u_core.chain_reg_10 SCE ) ( scan_out_gate_0 B ) ( clock_gate SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) ;
- scan_in_buffered_0 ( scan_in_buffer_0 X ) ( u_core.chain_reg_0 SCD ) ;
- u_core.q_0 ( u_core.chain_reg_0 Q ) ( u_core.chain_reg_1 SCD ) ;
- u_core.q_1 ( u_core.chain_reg_1 Q ) ( u_core.chain_reg_2 SCD ) ;
- u_core.q_2 ( u_core.chain_reg_2 Q ) ( u_core.chain_reg_3 SCD ) ;
- u_core.q_3 ( u_core.chain_reg_3 Q ) ( u_core.chain_reg_4 SCD ) ;
- u_core.q_4 ( u_core.chain_reg_4 Q ) ( u_core.chain_reg_5 SCD ) ;
- u_core.q_5 ( u_core.chain_reg_5 Q ) ( u_core.chain_reg_6 SCD ) ;
- u_core.q_6 ( u_core.chain_reg_6 Q ) ( u_core.chain_reg_7 SCD ) ;
- u_core.q_7 ( u_core.chain_reg_7 Q ) ( u_core.chain_reg_8 SCD ) ;
- u_core.q_8 ( u_core.chain_reg_8 Q ) ( u_core.chain_reg_9 SCD ) ;
- u_core.q_9 ( u_core.chain_reg_9 Q ) ( u_core.chain_reg_10 SCD ) ;
- u_core.q_10 ( u_core.chain_reg_10 Q ) ( scan_out_gate_0 A ) ( u_core.logic_0 A ) ;
- scan_out_gated_0 ( scan_out_gate_0 X ) ( scan_out_buffer_0 A ) ;
- scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
