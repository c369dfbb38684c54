VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164160 164160 ) ;
COMPONENTS 6 ;
    - g_bank\[0\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 72900 12960 ) FN ;
    - g_bank\[1\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 113670 12960 ) N ;
    - g_retbuf\[0\].u_retbuf_ram.u_macro fakeregfile_64x64 + FIXED ( 19170 19440 ) N ;
    - uop_ready_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - reset_stage SDFHx1_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - tap_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
