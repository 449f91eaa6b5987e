VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 40000 ) ;
COMPONENTS 3 ;
    - u_slice0 l2p_slice + FIXED ( 5000 5000 ) N ;
    - u_slice1 l2p_slice + FIXED ( 45000 5000 ) FN ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
END COMPONENTS
END DESIGN
