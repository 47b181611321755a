VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 834 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - spare_0_0_flop sg13g2_sdfrbp_1 + PLACED ( 9600 0 ) N ;
    - spare_0_0_nand2_1 sg13g2_nand2_1 + PLACED ( 24000 0 ) N ;
    - spare_0_0_tielo_0 sg13g2_tielo + PLACED ( 26400 0 ) N ;
    - u_near sg13g2_sdfrbpq_1 + PLACED ( 48000 3780 ) FS ;
    - u_far sg13g2_sdfrbpq_1 + PLACED ( 360000 7560 ) N ;
    - u_logic sg13g2_nand2_1 + PLACED ( 120000 7560 ) N ;
    - DECAP_0 sg13g2_decap_8 + PLACED ( 200000 11340 ) FS ;
END COMPONENTS
END DESIGN
