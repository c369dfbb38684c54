VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133920 200880 ) ;
COMPONENTS 19 ;
    - chain_0_a SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - chain_1_a SDFHx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - chain_2_a SDFHx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
    - chain_3_a SDFHx1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
    - chain_4_a SDFHx1_ASAP7_75t_R + PLACED ( 30240 2160 ) N ;
    - chain_5_a SDFHx1_ASAP7_75t_R + PLACED ( 36720 2160 ) N ;
    - chain_6_a SDFHx1_ASAP7_75t_R + PLACED ( 43200 2160 ) N ;
    - chain_7_a SDFHx1_ASAP7_75t_R + PLACED ( 49680 2160 ) N ;
    - chain_8_a SDFHx1_ASAP7_75t_R + PLACED ( 56160 2160 ) N ;
    - chain_9_a SDFHx1_ASAP7_75t_R + PLACED ( 62640 2160 ) N ;
    - chain_10_a SDFHx1_ASAP7_75t_R + PLACED ( 69120 2160 ) N ;
    - chain_11_a SDFHx1_ASAP7_75t_R + PLACED ( 75600 2160 ) N ;
    - chain_12_a SDFHx1_ASAP7_75t_R + PLACED ( 82080 2160 ) N ;
    - chain_13_a SDFHx1_ASAP7_75t_R + PLACED ( 88560 2160 ) N ;
    - chain_14_a SDFHx1_ASAP7_75t_R + PLACED ( 95040 2160 ) N ;
    - chain_15_a SDFHx1_ASAP7_75t_R + PLACED ( 101520 2160 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - spare_lane0_dff_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3240 ) FS ;
    - spare_lane0_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 17280 3240 ) FS ;
END COMPONENTS
PINS 33 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 34 ;
    - clk ( PIN clk ) ( chain_0_a CLK ) ( stray_flop CLK ) ( chain_1_a CLK ) ( chain_2_a CLK ) ( chain_3_a CLK ) ( chain_4_a CLK ) ( chain_5_a CLK ) ( chain_6_a CLK ) ( chain_7_a CLK ) ( chain_8_a CLK ) ( chain_9_a CLK ) ( chain_10_a CLK ) ( chain_11_a CLK ) ( chain_12_a CLK ) ( chain_13_a CLK ) ( chain_14_a CLK ) ( chain_15_a CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_a SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0_a QN ) ;
    - spare_lane0_low_0 ( spare_lane0_tielo_0 L ) ( spare_lane0_dff_0 D ) ( spare_lane0_dff_0 CLK ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_a SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1_a QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_a SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2_a QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_a SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_a QN ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_a SI ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_a QN ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_a SI ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_a QN ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_a SI ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_a QN ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_a SI ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_7_a QN ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_8_a SI ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_8_a QN ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_9_a SI ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_9_a QN ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_10_a SI ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_10_a QN ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_11_a SI ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_11_a QN ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_12_a SI ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_12_a QN ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_13_a SI ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_13_a QN ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_14_a SI ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_14_a QN ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_15_a SI ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_15_a QN ) ;
END NETS
END DESIGN
