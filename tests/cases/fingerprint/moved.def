VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 3 ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - u_gate NAND2x1_ASAP7_75t_L + PLACED ( 1674 270 ) N ;
    - FILLER_1_10 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1890 540 ) FS ;
END COMPONENTS
NETS 2 ;
    - a ( u_flop QN ) ( u_gate A ) ;
    - b ( u_gate Y ) ( u_flop D ) ;
END NETS
END DESIGN
