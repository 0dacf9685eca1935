VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0_lo.u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
    - u_bank0_hi.u_macro fakeregfile_128x64 + FIXED ( 1100 50000 ) FN ;
    - near_macro DFFHQNx1_ASAP7_75t_R + PLACED ( 9800 2000 ) N ;
    - loose SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 50000 50000 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + FIXED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100000 30000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( near_macro CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
