# Bad input of the SRAM input diode guard (flow/sram_diodes.tcl): three inputs of one SRAM, one driven by
# a buffer with no diode (A_ADDR[0]), one by a tie cell alone beside it (A_ADDR[1]), one with a diode
# beside it (A_ADDR[2]).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_diodes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700800 170100 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1400 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- drv_0 sg13g2_buf_1 + PLACED ( 430080 15120 ) FS ;
- tie_1 sg13g2_tielo + PLACED ( 444480 15120 ) FS ;
- diode_2 sg13g2_antennanp + PLACED ( 451200 15120 ) FS ;
- drv_2 sg13g2_buf_1 + PLACED ( 460800 15120 ) FS ;
- u_list.sram_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 240000 30240 ) N ;
END COMPONENTS
NETS 3 ;
- n0 ( drv_0 X ) ( u_list.sram_0 A_ADDR[0] ) ;
- n1 ( tie_1 L_LO ) ( u_list.sram_0 A_ADDR[1] ) ;
- n2 ( drv_2 X ) ( diode_2 A ) ( u_list.sram_0 A_ADDR[2] ) ;
END NETS
END DESIGN
