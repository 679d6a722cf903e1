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
COMPONENTS 2 ;
    - u_bank.u_macro BANKB + FIXED ( 0 110000 ) N ;
    - u_spare.u_macro BANKB + FIXED ( 190000 110000 ) N ;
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
END DESIGN
