# meco_final.def  Front-end corner with one net inverted by a spare
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 100000 ) ;
ROW ROW_0 CoreSite 7680 11340 FS DO 1200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 15120 N DO 1200 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via5_6_3200_2810_2_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 550 420  + ROWCOL 2 3  ;
END VIAS
COMPONENTS 10 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 7680 11340 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 8640 11340 ) FS ;
    - FILLER_1_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 7680 15120 ) N ;
    - u_driver sg13g2_buf_1 + PLACED ( 30720 11340 ) FS ;
    - u_sink sg13g2_buf_1 + PLACED ( 120000 11340 ) FS ;
    - tie_front_lo sg13g2_tielo + SOURCE TIMING + PLACED ( 40320 15120 ) N ;
    - tie_front_hi sg13g2_tiehi + SOURCE TIMING + PLACED ( 44160 15120 ) N ;
    - spare_front_xor2_0 sg13g2_xor2_1 + PLACED ( 48000 15120 ) N ;
    - spare_front_xor2_1 sg13g2_xor2_1 + PLACED ( 55680 15120 ) N ;
    - spare_front_nor2_0 sg13g2_nor2_1 + PLACED ( 63360 15120 ) N ;
END COMPONENTS
PINS 2 ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -300 ) ( 100 300 )
        + FIXED ( 300 13440 ) E ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + FIXED ( 599700 40320 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 7680 15120 ) ( 583680 15120 )
      NEW Metal5 2810 + SHAPE STRIPE ( 7680 50000 ) ( 583680 50000 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 300000 7680 ) ( 300000 92320 )
      NEW Metal5 0 + SHAPE STRIPE ( 300000 50000 ) via5_6_3200_2810_2_3_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 7680 11340 ) ( 583680 11340 )
      NEW Metal1 310 + SHAPE FOLLOWPIN ( 7680 18900 ) ( 583680 18900 )
      NEW Metal5 2810 + SHAPE STRIPE ( 7680 70000 ) ( 583680 70000 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 400000 7680 ) ( 400000 92320 )
      NEW Metal5 0 + SHAPE STRIPE ( 400000 70000 ) via5_6_3200_2810_2_3_840_840 ;
END SPECIALNETS
NETS 6 ;
    - in_data ( PIN in_data ) ( u_driver A ) + USE SIGNAL
      + ROUTED Metal3 ( 300 13440 ) ( 31200 * )
      NEW Metal2 ( 31200 13440 ) ( * 13020 )
      NEW Metal2 ( 31200 13440 ) Via2_YX
      NEW Metal1 ( 31200 13020 ) Via1_YY ;
    - n_data ( u_driver X ) ( spare_front_xor2_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 32160 13020 ) ( * 14280 )
      NEW Metal3 ( 32160 14280 ) ( 56160 * )
      NEW Metal2 ( 56160 14280 ) ( * 16800 )
      NEW Metal2 ( 32160 14280 ) Via2_YX
      NEW Metal2 ( 56160 14280 ) Via2_YX
      NEW Metal1 ( 32160 13020 ) Via1_YY
      NEW Metal1 ( 56160 16800 ) Via1_YY ;
    - meco_net_0 ( spare_front_xor2_1 X ) ( u_sink A ) + USE SIGNAL
      + ROUTED Metal2 ( 58080 16800 ) ( * 15540 )
      NEW Metal3 ( 58080 15540 ) ( 120480 * )
      NEW Metal2 ( 120480 15540 ) ( * 13020 )
      NEW Metal2 ( 58080 15540 ) Via2_YX
      NEW Metal2 ( 120480 15540 ) Via2_YX
      NEW Metal1 ( 58080 16800 ) Via1_YY
      NEW Metal1 ( 120480 13020 ) Via1_YY ;
    - out_data ( u_sink X ) ( PIN out_data ) + USE SIGNAL
      + ROUTED Metal2 ( 122400 13020 ) ( * 15960 )
      NEW Metal3 ( 122400 15960 ) ( 123360 * )
      NEW Metal4 ( 123360 15960 ) ( * 40320 )
      NEW Metal5 ( 123360 40320 ) ( 590400 * )
      NEW Metal4 ( 590400 40320 ) ( 599700 * )
      NEW Metal4 ( 123360 40320 ) Via4_YX
      NEW Metal4 ( 590400 40320 ) Via4_YX
      NEW Metal3 ( 123360 15960 ) Via3_XY
      NEW Metal2 ( 122400 15960 ) Via2_YX
      NEW Metal1 ( 122400 13020 ) Via1_YY ;
    - n_tie_lo ( tie_front_lo L_LO ) ( spare_front_xor2_0 A ) ( spare_front_xor2_0 B ) + USE SIGNAL
      + ROUTED Metal3 ( 41280 18060 ) ( 49440 * )
      NEW Metal2 ( 41280 18060 ) ( * 16800 )
      NEW Metal2 ( 48480 18060 ) ( * 16800 )
      NEW Metal2 ( 49440 18060 ) ( * 16800 )
      NEW Metal2 ( 41280 18060 ) Via2_YX
      NEW Metal2 ( 48480 18060 ) Via2_YX
      NEW Metal2 ( 49440 18060 ) Via2_YX
      NEW Metal1 ( 41280 16800 ) Via1_YY
      NEW Metal1 ( 48480 16800 ) Via1_YY
      NEW Metal1 ( 49440 16800 ) Via1_YY ;
    - n_tie_hi ( tie_front_hi L_HI ) ( spare_front_nor2_0 A ) ( spare_front_nor2_0 B ) ( spare_front_xor2_1 B ) + USE SIGNAL
      + ROUTED Metal3 ( 45120 19320 ) ( 64800 * )
      NEW Metal2 ( 45120 19320 ) ( * 16800 )
      NEW Metal2 ( 57120 19320 ) ( * 16800 )
      NEW Metal2 ( 63840 19320 ) ( * 16800 )
      NEW Metal2 ( 64800 19320 ) ( * 16800 )
      NEW Metal2 ( 45120 19320 ) Via2_YX
      NEW Metal2 ( 57120 19320 ) Via2_YX
      NEW Metal2 ( 63840 19320 ) Via2_YX
      NEW Metal2 ( 64800 19320 ) Via2_YX
      NEW Metal1 ( 45120 16800 ) Via1_YY
      NEW Metal1 ( 57120 16800 ) Via1_YY
      NEW Metal1 ( 63840 16800 ) Via1_YY
      NEW Metal1 ( 64800 16800 ) Via1_YY ;
END NETS
END DESIGN
