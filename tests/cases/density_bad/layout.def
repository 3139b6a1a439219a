VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN density_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;

COMPONENTS 20 ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - decap_1 DECAPx10_ASAP7_75t_L + PLACED ( 1188 270 ) FS ;
    - decap_2 DECAPx10_ASAP7_75t_L + PLACED ( 2376 270 ) FS ;
    - decap_3 DECAPx10_ASAP7_75t_L + PLACED ( 3564 270 ) FS ;
    - decap_4 DECAPx10_ASAP7_75t_L + PLACED ( 4752 270 ) FS ;
    - decap_5 DECAPx10_ASAP7_75t_L + PLACED ( 5940 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 8000 270 ) FS ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 12000 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 10000 810 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 15000 0 ) N ;
END COMPONENTS

END DESIGN
