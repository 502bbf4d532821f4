# Allowed cells only
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 5 ;
    - u_inverter INVx2_ASAP7_75t_SL + PLACED ( 432 540 ) N ;
    - u_nand NAND4xp75_ASAP7_75t_L + PLACED ( 864 540 ) N ;
    - u_select AOI21xp5_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 432 810 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
