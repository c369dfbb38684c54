VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 210600 ) ;
COMPONENTS 16 ;
    - near_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - near_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - near_2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - detour_0 BUFx2_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - detour_1 BUFx2_ASAP7_75t_R + PLACED ( 21600 2160 ) N ;
    - detour_2 BUFx2_ASAP7_75t_R + PLACED ( 32400 2160 ) N ;
    - detour_3 BUFx2_ASAP7_75t_R + PLACED ( 43200 2160 ) N ;
    - detour_4 BUFx2_ASAP7_75t_R + PLACED ( 54000 2160 ) N ;
    - detour_5 BUFx2_ASAP7_75t_R + PLACED ( 64800 2160 ) N ;
    - detour_6 BUFx2_ASAP7_75t_R + PLACED ( 75600 2160 ) N ;
    - detour_7 BUFx2_ASAP7_75t_R + PLACED ( 86400 2160 ) N ;
    - detour_8 BUFx2_ASAP7_75t_R + PLACED ( 97200 2160 ) N ;
    - detour_9 BUFx2_ASAP7_75t_R + PLACED ( 108000 2160 ) N ;
    - detour_10 BUFx2_ASAP7_75t_R + PLACED ( 118800 2160 ) N ;
    - detour_11 BUFx2_ASAP7_75t_R + PLACED ( 129600 2160 ) N ;
    - far_0 SDFHx1_ASAP7_75t_R + PLACED ( 129600 205200 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 1008 24 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( near_0 CLK ) ( near_1 CLK ) ( near_2 CLK ) ( detour_0 A ) + USE CLOCK ;
    - detour_net_0 ( detour_0 Y ) ( detour_1 A ) + USE CLOCK ;
    - detour_net_1 ( detour_1 Y ) ( detour_2 A ) + USE CLOCK ;
    - detour_net_2 ( detour_2 Y ) ( detour_3 A ) + USE CLOCK ;
    - detour_net_3 ( detour_3 Y ) ( detour_4 A ) + USE CLOCK ;
    - detour_net_4 ( detour_4 Y ) ( detour_5 A ) + USE CLOCK ;
    - detour_net_5 ( detour_5 Y ) ( detour_6 A ) + USE CLOCK ;
    - detour_net_6 ( detour_6 Y ) ( detour_7 A ) + USE CLOCK ;
    - detour_net_7 ( detour_7 Y ) ( detour_8 A ) + USE CLOCK ;
    - detour_net_8 ( detour_8 Y ) ( detour_9 A ) + USE CLOCK ;
    - detour_net_9 ( detour_9 Y ) ( detour_10 A ) + USE CLOCK ;
    - detour_net_10 ( detour_10 Y ) ( detour_11 A ) + USE CLOCK ;
    - detour_net_11 ( detour_11 Y ) ( far_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
