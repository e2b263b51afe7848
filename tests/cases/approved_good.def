VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN approved_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
COMPONENTS 6 ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_decap DECAPx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) FS ;
    - u_ram fakeram7_128x64 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
