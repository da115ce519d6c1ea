VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 15 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 5000 270 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
    - u_macro fakeregfile_64x64 + FIXED ( 6000 6000 ) N ;
END COMPONENTS
END DESIGN
