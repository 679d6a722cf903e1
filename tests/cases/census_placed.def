VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
ROW ROW_0 unithd 0 10880 N DO 652 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 13600 FS DO 652 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 250240 N DO 652 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 0 252960 FS DO 652 BY 1 STEP 460 0 ;
TRACKS X 170 DO 882 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 882 STEP 340 LAYER met1 ;
TRACKS X 230 DO 652 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 652 STEP 460 LAYER met2 ;
TRACKS X 340 DO 441 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 441 STEP 680 LAYER met3 ;
TRACKS X 460 DO 326 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 326 STEP 920 LAYER met4 ;
COMPONENTS 26 ;
    - u_bank.u_macro BANKA + FIXED ( 0 110000 ) N ;
    - u_spare.u_macro BANKA + FIXED ( 152500 110000 ) N ;
    - u_north.q\[0\] DFF + PLACED ( 100280 250240 ) N ;
    - u_north.q\[1\] DFF + PLACED ( 108560 250240 ) N ;
    - u_north.q\[2\] DFF + PLACED ( 116840 250240 ) N ;
    - u_north.q\[3\] DFF + PLACED ( 125120 250240 ) N ;
    - u_north.q\[4\] DFF + PLACED ( 133400 250240 ) N ;
    - u_north.q\[5\] DFF + PLACED ( 141680 250240 ) N ;
    - u_north.q\[6\] DFF + PLACED ( 149960 250240 ) N ;
    - u_north.q\[7\] DFF + PLACED ( 158240 250240 ) N ;
    - u_north.q\[8\] DFF + PLACED ( 166520 250240 ) N ;
    - u_north.q\[9\] DFF + PLACED ( 174800 250240 ) N ;
    - u_north.q\[10\] DFF + PLACED ( 183080 250240 ) N ;
    - u_north.q\[11\] DFF + PLACED ( 191360 250240 ) N ;
    - u_south.d\[0\] DFF + PLACED ( 100280 10880 ) N ;
    - u_south.d\[1\] DFF + PLACED ( 108560 10880 ) N ;
    - u_south.d\[2\] DFF + PLACED ( 116840 10880 ) N ;
    - u_south.d\[3\] DFF + PLACED ( 125120 10880 ) N ;
    - u_south.d\[4\] DFF + PLACED ( 133400 10880 ) N ;
    - u_south.d\[5\] DFF + PLACED ( 141680 10880 ) N ;
    - u_south.d\[6\] DFF + PLACED ( 149960 10880 ) N ;
    - u_south.d\[7\] DFF + PLACED ( 158240 10880 ) N ;
    - u_south.d\[8\] DFF + PLACED ( 166520 10880 ) N ;
    - u_south.d\[9\] DFF + PLACED ( 174800 10880 ) N ;
    - u_south.d\[10\] DFF + PLACED ( 183080 10880 ) N ;
    - u_south.d\[11\] DFF + PLACED ( 191360 10880 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 300 250000 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 299700 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 150000 0 ) ( 150000 300000 ) ;
END SPECIALNETS
NETS 13 ;
    - bus\[0\] ( u_north.q\[0\] Q ) ( u_south.d\[0\] D ) + USE SIGNAL ;
    - bus\[1\] ( u_north.q\[1\] Q ) ( u_south.d\[1\] D ) + USE SIGNAL ;
    - bus\[2\] ( u_north.q\[2\] Q ) ( u_south.d\[2\] D ) + USE SIGNAL ;
    - bus\[3\] ( u_north.q\[3\] Q ) ( u_south.d\[3\] D ) + USE SIGNAL ;
    - bus\[4\] ( u_north.q\[4\] Q ) ( u_south.d\[4\] D ) + USE SIGNAL ;
    - bus\[5\] ( u_north.q\[5\] Q ) ( u_south.d\[5\] D ) + USE SIGNAL ;
    - bus\[6\] ( u_north.q\[6\] Q ) ( u_south.d\[6\] D ) + USE SIGNAL ;
    - bus\[7\] ( u_north.q\[7\] Q ) ( u_south.d\[7\] D ) + USE SIGNAL ;
    - bus\[8\] ( u_north.q\[8\] Q ) ( u_south.d\[8\] D ) + USE SIGNAL ;
    - bus\[9\] ( u_north.q\[9\] Q ) ( u_south.d\[9\] D ) + USE SIGNAL ;
    - bus\[10\] ( u_north.q\[10\] Q ) ( u_south.d\[10\] D ) + USE SIGNAL ;
    - bus\[11\] ( u_north.q\[11\] Q ) ( u_south.d\[11\] D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_north.q\[0\] CLK ) ( u_south.d\[0\] CLK ) + USE SIGNAL ;
END NETS
END DESIGN
