VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 210600 ) ;
TRACKS Y 12 DO 4387 STEP 48 LAYER M4 ;
COMPONENTS 12 ;
    - g_bank\[0\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 72900 12960 ) FN ;
    - g_bank\[1\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 113670 12960 ) N ;
    - g_bank\[2\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 72900 60480 ) FN ;
    - g_bank\[3\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 113670 60480 ) N ;
    - g_bank\[4\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 72900 108000 ) FN ;
    - g_bank\[5\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 113670 108000 ) N ;
    - g_bank\[6\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 72900 155520 ) FN ;
    - g_bank\[7\].u_bank_ram.u_macro fakeram_256x64 + FIXED ( 88390 155520 ) E ;
    - g_retbuf\[0\].u_retbuf_ram.u_macro fakeregfile_64x64 + FIXED ( 19170 19440 ) N ;
    - g_retbuf\[1\].u_retbuf_ram.u_macro fakeregfile_64x64 + FIXED ( 19170 66960 ) N ;
    - g_retbuf\[2\].u_retbuf_ram.u_macro fakeregfile_64x64 + FIXED ( 19170 114480 ) N ;
    - g_retbuf\[3\].u_retbuf_ram.u_macro fakeregfile_64x64 + FIXED ( 19170 162000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 6012 24 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 7020 24 ) N ;
END PINS
END DESIGN
