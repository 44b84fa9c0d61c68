# Slices and macros of the placed top with one top wire on a slice's own M6 track, beside a reserved one
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stats_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 343296 171648 ) ;
TRACKS Y 16 DO 2682 STEP 64 LAYER M6 ;
COMPONENTS 10 ;
    - g_pipe\[0\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 148662 2256 ) N ;
    - g_pipe\[1\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 159030 40656 ) FN ;
    - g_pipe\[2\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 148662 89040 ) N ;
    - g_pipe\[3\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 159030 127440 ) FN ;
    - u_export_fifo.g_half\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 186246 7872 ) N ;
    - u_export_fifo.g_half\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 186246 43440 ) N ;
    - u_slice0 stats_slice + FIXED ( 7020 4032 ) N ;
    - u_slice1 stats_slice + FIXED ( 7020 90816 ) N ;
    - u_slice2 stats_slice + FIXED ( 207738 4032 ) FN ;
    - u_slice3 stats_slice + FIXED ( 207738 90816 ) FN ;
END COMPONENTS
PINS 1 ;
    - upd0_valid + NET upd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 20000 ) N ;
END PINS
NETS 1 ;
    - upd0_valid ( PIN upd0_valid )
      + ROUTED M6 ( 27020 4240 ) ( 67020 * ) ;
END NETS
END DESIGN
