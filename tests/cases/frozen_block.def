VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
TRACKS X 12 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M2 ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_0 NAND2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -14 -70 ) ( 14 70 )
        + PLACED ( 1512 0 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -14 -70 ) ( 14 70 )
        + PLACED ( 2592 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 9720 1350 ) ;
END SPECIALNETS
NETS 2 ;
    - in ( PIN in ) ( u_inv0 A ) + USE SIGNAL
      + ROUTED M3 ( 1512 70 ) ( * 1224 )
      NEW M2 ( 1296 1224 ) ( 1512 * ) ;
    - out ( PIN out ) ( u_inv1 Y ) + USE SIGNAL
      + ROUTED M3 ( 2592 70 ) ( * 1224 ) VIA23_1_3_36_36
      NEW M2 ( 2376 1224 ) ( 2592 * ) ;
END NETS
END DESIGN
