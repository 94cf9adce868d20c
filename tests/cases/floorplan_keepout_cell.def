# expect: FAIL keepout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 408618 299970 ) ;
ROW ROW_0 asap7sc7p5t 1080 178200 FS DO 7546 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 160002 178200 ) FS ;
END COMPONENTS
END DESIGN
