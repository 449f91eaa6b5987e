VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 162000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_591 asap7sc7p5t 1080 160650 FS DO 1960 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - logic_1 INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - logic_2 INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - logic_3 INVx1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - logic_4 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - logic_5 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - logic_6 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - logic_7 INVx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - logic_8 INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - logic_9 INVx1_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
END COMPONENTS
END DESIGN
