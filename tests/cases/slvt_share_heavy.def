VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_logic NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_register SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_fast1 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u_fast2 BUFx2_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - u_fast3 BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
END COMPONENTS
END DESIGN
