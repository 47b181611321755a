# ============================================================================
# tsf_slice.def
# Slice placement with planted floorplan and scan faults
# ============================================================================
# Faults: a 30% core, u_bank1 unmirrored, a flop in u_bucket0's pin halo,
# clu_data[0] on the south edge, chain 0 three flops long and chain 7 ending
# on a synchronizer's first stage.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1099200 1200000 ) ;
ROW ROW_0 CoreSite 4800 7560 FS DO 2270 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1184220 N DO 2270 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_bucket0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 1051250 ) N ;
    - u_bucket1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 700000 ) FS ;
    - u_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 570000 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 7560 ) N ;
    - u_search.r0_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 200000 ) N ;
    - u_search.r0_1$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 300000 1040000 ) N ;
    - u_search.r0_2$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 890000 200000 ) N ;
    - u_search.r1_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 300000 ) N ;
    - u_search.r2_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 400000 ) N ;
    - u_search.r3_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 500000 ) N ;
    - u_search.r4_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 600000 ) N ;
    - u_search.r5_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 700000 ) N ;
    - u_search.r6_0$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 850000 800000 ) N ;
    - u_reset_sync.stage1$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 850000 900000 ) N ;
END COMPONENTS
PINS 20 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 200000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 300000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 300000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 400000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 400000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 500000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 500000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 600000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 600000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 700000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 700000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 800000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 800000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 0 900000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1099200 900000 ) N ;
    - clu_data[0] + NET clu_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 900000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 944160 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -3000 0 ) ( 3000 1200000 ) + FIXED ( 100000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -3000 0 ) ( 3000 1200000 ) + FIXED ( 160000 0 ) N ;
END PINS
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_search.r0_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain0_1 ( u_search.r0_0$_DFF_P_ Q ) ( u_search.r0_1$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain0_2 ( u_search.r0_1$_DFF_P_ Q ) ( u_search.r0_2$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_search.r0_2$_DFF_P_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_search.r1_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_search.r1_0$_DFF_P_ Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_search.r2_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_search.r2_0$_DFF_P_ Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_search.r3_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_search.r3_0$_DFF_P_ Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_search.r4_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[4] ( u_search.r4_0$_DFF_P_ Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_search.r5_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[5] ( u_search.r5_0$_DFF_P_ Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_search.r6_0$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_search.r6_0$_DFF_P_ Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_reset_sync.stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_reset_sync.stage1$_DFF_PN0_ Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
