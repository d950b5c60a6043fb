VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sultana_hts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3600000 2000000 ) ;

ROW band CoreSite 0 600000 N DO 2083 BY 1 STEP 480 0 ;
ROW spine CoreSite 1000000 0 N DO 208 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
    - u_ink_m hts_ink + FIXED ( 0 0 ) FN ;
    - u_ink_c hts_ink + FIXED ( 0 680000 ) N ;
    - u_ink_y hts_ink + FIXED ( 1100000 0 ) N ;
    - u_ink_k hts_ink + FIXED ( 2160000 0 ) FS ;
    - ingress_q sg13g2_sdfrbpq_1 + PLACED ( 10080 600000 ) N ;
    - stray_buffer sg13g2_buf_1 + PLACED ( 500160 300000 ) N ;
END COMPONENTS

PINS 4 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 500000 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1050000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1060000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 1070000 360 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 1500000 ) ( 3600000 1500000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 0 1488500 ) ( 3600000 1488500 ) ;
END SPECIALNETS

NETS 4 ;
    - in_data[0] ( PIN in_data[0] ) ( ingress_q D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( ingress_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( ingress_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS

END DESIGN
