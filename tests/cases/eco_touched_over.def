# eco_touched_over.def  The base with one of 32 cells resized, 3.1%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 34 ;
    - u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - buffer_0 sg13g2_buf_4 + PLACED ( 250000 7560 ) N ;
    - buffer_1 sg13g2_buf_1 + PLACED ( 251920 7560 ) N ;
    - buffer_2 sg13g2_buf_1 + PLACED ( 253840 7560 ) N ;
    - buffer_3 sg13g2_buf_1 + PLACED ( 255760 7560 ) N ;
    - buffer_4 sg13g2_buf_1 + PLACED ( 257680 7560 ) N ;
    - buffer_5 sg13g2_buf_1 + PLACED ( 259600 7560 ) N ;
    - buffer_6 sg13g2_buf_1 + PLACED ( 261520 7560 ) N ;
    - buffer_7 sg13g2_buf_1 + PLACED ( 263440 7560 ) N ;
    - buffer_8 sg13g2_buf_1 + PLACED ( 265360 7560 ) N ;
    - buffer_9 sg13g2_buf_1 + PLACED ( 267280 7560 ) N ;
    - buffer_10 sg13g2_buf_1 + PLACED ( 269200 7560 ) N ;
    - buffer_11 sg13g2_buf_1 + PLACED ( 271120 7560 ) N ;
    - buffer_12 sg13g2_buf_1 + PLACED ( 273040 7560 ) N ;
    - buffer_13 sg13g2_buf_1 + PLACED ( 274960 7560 ) N ;
    - buffer_14 sg13g2_buf_1 + PLACED ( 276880 7560 ) N ;
    - buffer_15 sg13g2_buf_1 + PLACED ( 278800 7560 ) N ;
    - buffer_16 sg13g2_buf_1 + PLACED ( 280720 7560 ) N ;
    - buffer_17 sg13g2_buf_1 + PLACED ( 282640 7560 ) N ;
    - buffer_18 sg13g2_buf_1 + PLACED ( 284560 7560 ) N ;
    - buffer_19 sg13g2_buf_1 + PLACED ( 286480 7560 ) N ;
    - buffer_20 sg13g2_buf_1 + PLACED ( 288400 7560 ) N ;
    - buffer_21 sg13g2_buf_1 + PLACED ( 290320 7560 ) N ;
    - buffer_22 sg13g2_buf_1 + PLACED ( 292240 7560 ) N ;
    - buffer_23 sg13g2_buf_1 + PLACED ( 294160 7560 ) N ;
    - buffer_24 sg13g2_buf_1 + PLACED ( 296080 7560 ) N ;
    - buffer_25 sg13g2_buf_1 + PLACED ( 298000 7560 ) N ;
    - buffer_26 sg13g2_buf_1 + PLACED ( 299920 7560 ) N ;
    - buffer_27 sg13g2_buf_1 + PLACED ( 301840 7560 ) N ;
    - buffer_28 sg13g2_buf_1 + PLACED ( 303760 7560 ) N ;
    - buffer_29 sg13g2_buf_1 + PLACED ( 305680 7560 ) N ;
    - buffer_30 sg13g2_buf_1 + PLACED ( 307600 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 310000 7560 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 310960 7560 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 150000 ) ( 390000 150000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 250000 ) ( 390000 250000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 7560 ) ( 390000 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 100000 ) ( 390000 100000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 11340 ) ( 390000 11340 ) ;
END SPECIALNETS
END DESIGN
