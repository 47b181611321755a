VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
ROW ROW_0 CoreSite 100000 10000 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100000 13780 FS DO 100 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via6_7_6000_8000_2_3_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 590 500 500 610  + ROWCOL 2 3  ;
END VIAS
COMPONENTS 1 ;
    - u_slice0 tsf_slice + FIXED ( 150000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 200000 5000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 200000 295000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 55000 ) ( 300000 55000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 0 ) ( 200000 60000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 173000 55000 ) via6_7_6000_8000_2_3_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 213000 55000 ) via6_7_6000_8000_2_3_1960_1960 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 245000 ) ( 300000 245000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 240000 ) ( 200000 300000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 193000 245000 ) via6_7_6000_8000_2_3_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 233000 245000 ) via6_7_6000_8000_2_3_1960_1960 ;
END SPECIALNETS
END DESIGN
