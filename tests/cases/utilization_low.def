VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 63360 52920 ) ;
ROW ROW_0 CoreSite 7680 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 15120 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 7680 18900 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 7680 22680 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 7680 26460 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 7680 30240 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 7680 34020 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 7680 37800 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 7680 41580 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_front.link_q_0 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_1 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_2 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_3 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_4 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_5 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_6 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_7 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_8 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_9 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_10 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_11 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_12 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_13 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_14 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_15 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_16 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_17 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_18 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_19 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_20 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_21 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_22 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
    - u_front.link_q_23 sg13g2_sdfrbpq_1 + PLACED ( 7680 7560 ) N ;
END COMPONENTS
END DESIGN
