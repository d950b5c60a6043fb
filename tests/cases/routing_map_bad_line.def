VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routing_map_bad_line ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28800 28800 ) ;
ROW ROW_0 CoreSite 0 7560 N DO 30 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 11340 FS DO 30 BY 1 STEP 480 0 ;
TRACKS X 240 DO 60 STEP 480 LAYER Metal1 ;
TRACKS Y 210 DO 68 STEP 420 LAYER Metal1 ;
TRACKS X 240 DO 60 STEP 480 LAYER Metal2 ;
TRACKS Y 210 DO 68 STEP 420 LAYER Metal2 ;
TRACKS X 240 DO 60 STEP 480 LAYER Metal3 ;
TRACKS Y 210 DO 68 STEP 420 LAYER Metal3 ;
GCELLGRID X 0 DO 5 STEP 7200 ;
GCELLGRID Y 0 DO 5 STEP 7200 ;
VIAS 1 ;
    - via2_3_1600_440 + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 4 ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_RULE
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 560
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u_ram test_ram + FIXED ( 21600 21600 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 1000 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 3150 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal3 RECT ( 0 21600 ) ( 7200 28800 ) ;
    - PLACEMENT + SOFT RECT ( 0 14400 ) ( 7200 21600 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal2 1600 + SHAPE STRIPE ( 18000 0 ) ( 18000 28800 )
      NEW Metal2 0 + SHAPE STRIPE ( 18000 14400 ) via2_3_1600_440 ;
END SPECIALNETS
NETS 3 ;
    - net_a ( u_buf A ) ( u_ram D ) + USE SIGNAL
      + ROUTED Metal3 ( 0 3150 ) ( 7200 * )
      NEW Metal2 ( 3600 3150 ) ( * 10350
      NEW Metal2 ( 3600 3150 ) Via2_YX
      NEW Metal2 ( 3600 10350 ) RECT ( -100 45 100 565 ) ;
    - clk ( PIN clk ) ( u_ram CLK ) + USE CLOCK + NONDEFAULTRULE CLOCK_RULE
      + ROUTED Metal3 ( 7200 3150 ) ( 14400 * ) ;
    - net_b ( u_buf X ) ( u_ram Q ) + USE SIGNAL ;
END NETS
END DESIGN
