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
COMPONENTS 16 ;
    - u_ports.g0 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g1 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g2 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g3 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g4 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g5 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g6 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g7 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g8 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - u_ports.g9 sg13g2_nand2_1 + PLACED ( 7680 7560 ) N ;
    - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 7680 7560 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 7680 7560 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 7680 7560 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 7680 7560 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 7680 7560 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 7680 7560 ) N ;
END COMPONENTS
END DESIGN
