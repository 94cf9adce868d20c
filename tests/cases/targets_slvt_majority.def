# expect: FAIL atc_slice SLVT share
# The taps, fill and decap are RVT, so counting them would bring the share under 35%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 60210 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - u_cache_a fakeram7_64x256 + FIXED ( 20000 6000 ) N ;
    - u_nand_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - u_nand_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 1296 1080 ) FS ;
    - u_nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 1512 1080 ) FS ;
    - u_nor_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 1728 1080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1944 1080 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2106 1080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2268 1080 ) FS ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 2592 1080 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2916 1080 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4212 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 5508 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 5616 1080 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 5724 1080 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 5832 1080 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5940 1080 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 6048 1080 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 6156 1080 ) FS ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 6264 1080 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 6372 1080 ) FS ;
    - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 6588 1080 ) FS ;
    - decap_2 DECAPx1_ASAP7_75t_R + PLACED ( 6804 1080 ) FS ;
    - decap_3 DECAPx1_ASAP7_75t_R + PLACED ( 7020 1080 ) FS ;
END COMPONENTS
END DESIGN
