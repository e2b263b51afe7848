VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_nor NOR2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u_port BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 1080 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_SL + FIXED ( 0 2160 ) FS ;
    - u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - u_fill1 FILLERxp5_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - u_decap0 DECAPx1_ASAP7_75t_SL + PLACED ( 4320 2160 ) FS ;
    - u_decap1 DECAPx2_ASAP7_75t_SL + PLACED ( 5400 2160 ) FS ;
    - u_ram fakeram7_128x64 + FIXED ( 12000 12000 ) N ;
END COMPONENTS
END DESIGN
