VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_l ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 40000 100000 ) ( 40000 50000 ) ( 120000 50000 ) ( 120000 0 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -19000 -5000 ) ( 19000 5000 )
        + LAYER TopMetal2 ( -19000 -65000 ) ( 99000 -55000 )
        + FIXED ( 20000 80000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -19000 -5000 ) ( 19000 5000 )
        + LAYER TopMetal2 ( -19000 -65000 ) ( 99000 -55000 )
        + FIXED ( 20000 95000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80000 360 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 70000 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 49430 ) N ;
END PINS
END DESIGN
