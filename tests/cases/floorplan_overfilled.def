VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN penpont_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 151848 116910 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - buffer_0 BUFx24_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - buffer_1 BUFx24_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
END COMPONENTS
END DESIGN
