# expect: FAIL north row channel
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 484542 298890 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 8933 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 297540 N DO 8933 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 atc_slice + FIXED ( 39542 212490 ) N ;
    - u_slice1 atc_slice + FIXED ( 262062 212490 ) N ;
    - u_slice2 atc_slice + FIXED ( 40662 4320 ) FS ;
    - u_slice3 atc_slice + FIXED ( 262062 4320 ) FS ;
    - u_table atc_table + FIXED ( 225720 98280 ) N ;
END COMPONENTS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M1 RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M2 RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M3 RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M4 RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M5 RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M6 RECT ( 173816 164334 ) ( 213817 194334 ) ;
    - LAYER M7 RECT ( 173816 164334 ) ( 213817 194334 ) ;
END BLOCKAGES
END DESIGN
