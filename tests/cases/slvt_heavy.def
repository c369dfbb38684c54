VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133920 200880 ) ;
COMPONENTS 9 ;
    - tap_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - lane_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - lane_nand NAND2xp5_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - lane_flop SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - arbiter_and AND2x2_ASAP7_75t_L + PLACED ( 4320 3240 ) FS ;
    - arbiter_inverter INVx2_ASAP7_75t_SL + PLACED ( 6480 3240 ) FS ;
    - arbiter_ao AO22x1_ASAP7_75t_SL + PLACED ( 8640 3240 ) FS ;
    - arbiter_buffer BUFx4_ASAP7_75t_R + PLACED ( 10800 3240 ) FS ;
    - arbiter_fill FILLER_ASAP7_75t_SL + PLACED ( 12960 3240 ) FS ;
END COMPONENTS
END DESIGN
