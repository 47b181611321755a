VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 834 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - spare_0_0_flop sg13g2_sdfrbp_1 + FIXED ( 9600 0 ) N ;
    - spare_0_0_tiehi sg13g2_tiehi + FIXED ( 27840 0 ) N ;
    - spare_0_0_tielo_0 sg13g2_tielo + FIXED ( 29760 0 ) N ;
    - spare_0_0_nand2_1 sg13g2_nand2_1 + FIXED ( 31680 0 ) N ;
    - spare_0_1_flop sg13g2_sdfrbp_1 + FIXED ( 300000 0 ) N ;
    - spare_0_1_tiehi sg13g2_tiehi + FIXED ( 318240 0 ) N ;
    - spare_0_1_tielo_0 sg13g2_tielo + FIXED ( 320160 0 ) N ;
    - u_near sg13g2_sdfrbpq_1 + PLACED ( 48000 3780 ) FS ;
    - u_logic sg13g2_nand2_1 + PLACED ( 120000 7560 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET spare_0_1_flop_scan_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( spare_0_0_flop CLK ) ( spare_0_1_flop CLK ) ( u_near CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_near RESET_B ) + USE SIGNAL ;
    - din ( PIN din ) ( u_near D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_0_flop SCE ) ( spare_0_1_flop SCE )
      ( u_near SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_near SCD ) + USE SIGNAL ;
    - u_near_q ( u_near Q ) ( spare_0_0_flop SCD ) ( u_logic B ) + USE SIGNAL ;
    - spare_0_0_flop_scan_q ( spare_0_0_flop Q ) ( spare_0_1_flop SCD ) + USE SIGNAL ;
    - spare_0_1_flop_scan_q ( spare_0_1_flop Q ) ( PIN scan_out ) + USE SIGNAL ;
    - spare_0_0_one ( spare_0_0_tiehi L_HI ) ( spare_0_0_flop RESET_B ) + USE SIGNAL ;
    - spare_0_0_zero_0 ( spare_0_0_tielo_0 L_LO ) ( spare_0_0_nand2_1 A ) ( spare_0_0_nand2_1 B ) + USE SIGNAL ;
    - spare_0_1_one ( spare_0_1_tiehi L_HI ) ( spare_0_1_flop RESET_B ) + USE SIGNAL ;
    - spare_0_1_zero_0 ( spare_0_1_tielo_0 L_LO ) ( spare_0_1_flop D ) + USE SIGNAL ;
    - eco_net_0 ( u_logic Y ) ( spare_0_0_flop D ) + USE SIGNAL ;
    - eco_net_1 ( spare_0_0_nand2_1 Y ) ( u_logic A ) + USE SIGNAL ;
END NETS
END DESIGN
