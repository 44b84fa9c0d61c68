VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stats_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 76800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2020 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 2020 BY 1 STEP 54 0 ;
TRACKS X 12 DO 2295 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1200 STEP 64 LAYER M6 ;
COMPONENTS 3 ;
- g_bank\[0\].u_memory.g_copy\[0\].g_deep\[0\].u_counter_macro.u_macro fakeregfile_128x64 + FIXED ( 540 576 ) N ;
- g_bank\[0\].u_memory.g_copy\[1\].g_deep\[0\].u_counter_macro.u_macro fakeregfile_128x64 + FIXED ( 19980 576 ) FN ;
- u_stray BUFx4_ASAP7_75t_R + PLACED ( 9180 540 ) FS ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 12 38400 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 110148 38400 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 540 144 ) ( 109620 144 ) ;
END SPECIALNETS
NETS 2 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_stray A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_stray Y ) ;
END NETS
END DESIGN
