# ============================================================================
# floorplan_bad.def  Placed design that the floorplan check must refuse
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4968 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 4968 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_evcbank.u_credit.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1689490 1054000 ) FS ;
    - u_evcbank.u_params.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1700000 900000 ) N ;
    - u_front.link_queue sg13g2_dfrbpq_1 + PLACED ( 1690000 1052000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -100 ) ( 140 100 )
        + FIXED ( 1200000 1200000 ) S ;
    - chg_valid + NET chg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -140 -100 ) ( 140 100 )
        + FIXED ( 0 1100000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2000000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1600 -500000 ) ( 1600 500000 )
        + FIXED ( 600000 600000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 3200 + SHAPE STRIPE ( 600000 100000 ) ( 600000 1100000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_front.link_queue CLK ) + USE SIGNAL ;
    - chg_valid ( PIN chg_valid ) ( u_front.link_queue D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
