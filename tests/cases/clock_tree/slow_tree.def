VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 403200 18900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 820 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 820 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 820 BY 1 STEP 480 0 ;
COMPONENTS 20 ;
- delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 3780 ) N ;
- delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 30240 3780 ) N ;
- delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 50400 3780 ) N ;
- delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 70560 3780 ) N ;
- delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 90720 3780 ) N ;
- delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 110880 3780 ) N ;
- delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 131040 3780 ) N ;
- delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 151200 3780 ) N ;
- late_0 sg13g2_dfrbp_1 + PLACED ( 10080 11340 ) N ;
- late_1 sg13g2_dfrbp_1 + PLACED ( 48480 11340 ) N ;
- late_2 sg13g2_dfrbp_1 + PLACED ( 86880 11340 ) N ;
- late_3 sg13g2_dfrbp_1 + PLACED ( 125280 11340 ) N ;
- late_4 sg13g2_dfrbp_1 + PLACED ( 163680 11340 ) N ;
- late_5 sg13g2_dfrbp_1 + PLACED ( 202080 11340 ) N ;
- late_6 sg13g2_dfrbp_1 + PLACED ( 240480 11340 ) N ;
- late_7 sg13g2_dfrbp_1 + PLACED ( 278880 11340 ) N ;
- late_8 sg13g2_dfrbp_1 + PLACED ( 317280 11340 ) N ;
- late_9 sg13g2_dfrbp_1 + PLACED ( 355680 11340 ) N ;
- early_0 sg13g2_dfrbp_1 + PLACED ( 10080 7560 ) N ;
- bus_0 sg13g2_dfrbp_1 + PLACED ( 200160 7560 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 4800 0 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 200160 0 ) N ;
END PINS
NETS 10 ;
- clk_core ( PIN clk_core ) ( delay_0 A ) ( early_0 CLK ) + USE CLOCK ;
- clock_delayed_0 ( delay_0 X ) ( delay_1 A ) + USE CLOCK ;
- clock_delayed_1 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
- clock_delayed_2 ( delay_2 X ) ( delay_3 A ) + USE CLOCK ;
- clock_delayed_3 ( delay_3 X ) ( delay_4 A ) + USE CLOCK ;
- clock_delayed_4 ( delay_4 X ) ( delay_5 A ) + USE CLOCK ;
- clock_delayed_5 ( delay_5 X ) ( delay_6 A ) + USE CLOCK ;
- clock_delayed_6 ( delay_6 X ) ( delay_7 A ) + USE CLOCK ;
- clock_delayed_7 ( delay_7 X ) ( late_0 CLK ) ( late_1 CLK ) ( late_2 CLK ) ( late_3 CLK ) ( late_4 CLK ) ( late_5 CLK ) ( late_6 CLK ) ( late_7 CLK ) ( late_8 CLK ) ( late_9 CLK ) + USE CLOCK ;
- hclk ( PIN hclk ) ( bus_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
