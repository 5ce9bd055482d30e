# Bank slice with a fault of each kind that the floorplan check looks for: a column facing west,
# rows and a cell inside a keep-out, pins off their sides and on M7, a wire on M7, a flop on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 19818 1080 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19818 40500 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 86400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 90000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_data0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_data1.u_macro fakeram_256x128 + FIXED ( 42200 1080 ) N ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 20034 90000 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 24030 90000 ) N ;
    - u_stray SDFHx1_ASAP7_75t_R + PLACED ( 18522 40500 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 19818 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5004 99958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30024 99958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31032 99958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32040 99958 ) N ;
    - wr_in_valid + NET wr_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 59965 50016 ) N ;
    - rd_in_valid + NET rd_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 50016 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ( u_stray CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_first SE ) ( u_second SE ) ( u_stray SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - first_q ( u_first QN ) ( u_second SI ) + USE SIGNAL
      + ROUTED M7 ( 20500 90135 ) ( 24500 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second QN ) + USE SIGNAL ;
    - wr_in_valid ( PIN wr_in_valid ) ( u_first D ) + USE SIGNAL ;
    - rd_in_valid ( PIN rd_in_valid ) ( u_second D ) ( u_stray D ) + USE SIGNAL ;
END NETS
END DESIGN
