VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 16200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - logic_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - logic_1 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - logic_2 INVx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - logic_3 INVx1_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - logic_4 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - logic_5 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - logic_6 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - logic_7 INVx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - logic_8 INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - logic_9 INVx1_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
