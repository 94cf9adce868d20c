# expect: FAIL spare_cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 60210 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_cache_a fakeram7_64x256 + FIXED ( 20000 6000 ) N ;
END COMPONENTS
PINS 1 ;
    - hd_req_valid + NET hd_req_valid + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 50004 59810 ) N ;
END PINS
NETS 1 ;
    - hd_req_valid ( PIN hd_req_valid ) ;
END NETS
END DESIGN
