VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38400 18900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 60 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- r0 sg13g2_dfrbp_1 + PLACED ( 4800 3780 ) N ;
- r1 sg13g2_dfrbp_1 + PLACED ( 18720 3780 ) N ;
- r2 sg13g2_dfrbp_1 + PLACED ( 4800 7560 ) FS ;
- r3 sg13g2_dfrbp_1 + PLACED ( 18720 7560 ) FS ;
- r4 sg13g2_dfrbp_1 + PLACED ( 4800 11340 ) N ;
- f0 sg13g2_fill_8 + PLACED ( 18720 11340 ) N ;
- f1 sg13g2_fill_8 + PLACED ( 22560 11340 ) N ;
- f2 sg13g2_fill_8 + PLACED ( 26400 11340 ) N ;
- f3 sg13g2_fill_8 + PLACED ( 30240 11340 ) N ;
END COMPONENTS
END DESIGN
