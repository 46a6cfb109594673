VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_logic NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_register SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - eco_hold3 BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
END COMPONENTS
END DESIGN
