VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- chain_first SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- chain_second SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
- spare INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 20000 5000 ) W ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 20000 9000 ) W ;
END PINS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
- chain_link ( chain_first QN ) ( hold1 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( hold1 Y ) ;
END NETS
END DESIGN
