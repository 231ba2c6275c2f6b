VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN penpont_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_core.inverter_a INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_core.inverter_b INVx1_ASAP7_75t_SL + PLACED ( 2376 2160 ) N ;
    - u_core.inverter_c INVx1_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - u_core.buffer_a BUFx2_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
