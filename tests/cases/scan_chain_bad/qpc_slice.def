VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - c0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - c0_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - c1_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2430 ) N ;
    - c1_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2430 ) N ;
    - c2_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 3780 ) N ;
    - c2_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 3780 ) N ;
    - c3_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 5130 ) N ;
    - c3_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 5130 ) N ;
    - c4_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 6480 ) N ;
    - c4_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 6480 ) N ;
    - c5_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 7830 ) N ;
    - c5_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 7830 ) N ;
    - c6_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 9180 ) N ;
    - c6_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 9180 ) N ;
    - c7_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 10530 ) N ;
    - c7_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 10530 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5100 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7100 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5200 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7200 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5300 ) W ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7300 ) W ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5400 ) W ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7400 ) W ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5500 ) W ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7500 ) W ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5600 ) W ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7600 ) W ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 5700 ) W ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 7700 ) W ;
END PINS
NETS 25 ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0_0 SI ) ;
    - c0_0_qn ( c0_0 QN ) ( c0_1 SI ) ;
    - scan_out[0] ( c0_1 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1_0 SI ) ;
    - c1_0_qn ( c1_0 QN ) ( c1_1 SI ) ;
    - scan_out[1] ( c1_1 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( c2_0 SI ) ;
    - c2_0_qn ( c2_0 QN ) ( c2_1 SI ) ;
    - scan_out[2] ( c2_1 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( c3_0 SI ) ;
    - c3_0_qn ( c3_0 QN ) ;
    - c3_1_qn ( c3_1 QN ) ( c3_1 SI ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( c4_0 SI ) ;
    - c4_0_qn ( c4_0 QN ) ( c4_1 SI ) ;
    - scan_out[4] ( c4_1 QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( c5_0 SI ) ;
    - c5_0_qn ( c5_0 QN ) ( c5_1 SI ) ;
    - scan_out[5] ( c5_1 QN ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( c6_0 SI ) ;
    - c6_0_qn ( c6_0 QN ) ( c6_1 SI ) ;
    - scan_out[6] ( c6_1 QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( c7_0 SI ) ;
    - c7_0_qn ( c7_0 QN ) ( c7_1 SI ) ;
    - scan_out[7] ( c7_1 QN ) ( PIN scan_out[7] ) ;
    - clk ( c0_0 CLK ) ( c0_1 CLK ) ( c1_0 CLK ) ( c1_1 CLK ) ( c2_0 CLK ) ( c2_1 CLK ) ( c3_0 CLK ) ( c3_1 CLK ) ( c4_0 CLK ) ( c4_1 CLK ) ( c5_0 CLK ) ( c5_1 CLK ) ( c6_0 CLK ) ( c6_1 CLK ) ( c7_0 CLK ) ( c7_1 CLK ) ;
END NETS
END DESIGN
