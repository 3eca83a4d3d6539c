VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 704700 140940 ) ;
TRACKS Y 16 DO 2202 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
    - u_lane0 vpu_lane + FIXED ( 432 46170 ) N ;
    - rebuffer455 BUFx8_ASAP7_75t_L + PLACED ( 570942 122040 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 320 + SHAPE STRIPE ( 0 109072 ) ( 704700 * ) ;
END SPECIALNETS
END DESIGN
