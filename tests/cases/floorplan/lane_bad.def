VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nnp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
ROW ROW_0 asap7sc7p5t 20000 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20000 1350 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_wt.u_ram fakeram_256x128 + FIXED ( 1080 1104 ) FS ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 18000 1080 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 30000 1350 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 1350 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 30000 42 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 31000 42 ) N ;
    - grad_valid + NET grad_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -42 -12 ) ( 42 12 ) + FIXED ( 39958 99000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 32000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 33000 42 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( plain CLK ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) ( first D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain_0 ( first QN ) ( second SI ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - grad_valid ( second QN ) ( PIN grad_valid ) + USE SIGNAL ;
END NETS
END DESIGN
