VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cid_matcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 7 ;
    - u_input.header_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _000001_ NAND2xp5_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - load_slew2 BUFx4_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - hold3 HB4xp67_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - b0_hold4 HB4xp67_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_R + FIXED ( 5292 0 ) N ;
END COMPONENTS
END DESIGN
