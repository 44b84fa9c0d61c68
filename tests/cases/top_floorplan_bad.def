VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stats_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 200000 ) ;
TRACKS Y 16 DO 3125 STEP 64 LAYER M6 ;
COMPONENTS 10 ;
    - u_slice0 stats_slice + FIXED ( 8000 2000 ) N ;
    - u_slice1 stats_slice + FIXED ( 8000 98800 ) FS ;
    - u_slice2 stats_slice + FIXED ( 140000 2000 ) N ;
    - u_slice3 stats_slice + FIXED ( 140000 80000 ) FN ;
    - g_pipe\[0\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 120000 2000 ) FN ;
    - g_pipe\[1\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 130000 50000 ) FN ;
    - g_pipe\[2\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 120000 100000 ) E ;
    - g_pipe\[3\].u_lookup.u_sram.u_macro fakeram7_256x32 + FIXED ( 130000 150000 ) FN ;
    - u_export_fifo.g_half\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 200000 2000 ) N ;
    - u_export_fifo.g_half\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 120000 160000 ) N ;
END COMPONENTS
PINS 4 ;
    - upd0_valid + NET upd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 260000 50000 ) N ;
    - upd1_valid + NET upd1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 10000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 50000 0 ) N ;
    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 260000 150000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 10000 ) ( 260000 10000 )
      NEW M6 1600 + SHAPE STRIPE ( 8000 40000 ) ( 118160 40000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 16000 ) ( 260000 16000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 200000 ) ;
END SPECIALNETS
END DESIGN
