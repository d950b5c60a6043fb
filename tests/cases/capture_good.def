VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capture_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 90000 ) ;
COMPONENTS 12 ;
    - u_ram_north test_ram + FIXED ( 10000 60000 ) N ;
    - u_ram_south test_ram + FIXED ( 10000 10000 ) FS ;
    - u_north_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 6600 52440 ) FS ;
    - u_north_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 16600 48660 ) N ;
    - u_north_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 26600 52440 ) FS ;
    - u_north_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 36600 48660 ) N ;
    - u_south_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 6600 33000 ) N ;
    - u_south_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 16600 36780 ) FS ;
    - u_south_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 26600 33000 ) N ;
    - u_south_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 36600 36780 ) FS ;
    - u_diode sg13g2_antennanp + PLACED ( 55000 33000 ) N ;
    - u_clock_buffer sg13g2_buf_1 + PLACED ( 60000 44880 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE SIGNAL ;
    - ram_clk ( u_clock_buffer X ) ( u_ram_north A_CLK ) ( u_ram_south A_CLK ) + USE CLOCK ;
    - north_data\[0\] ( u_ram_north A_DOUT[0] ) ( u_north_q\[0\] D ) + USE SIGNAL ;
    - north_data\[1\] ( u_ram_north A_DOUT[1] ) ( u_north_q\[1\] D ) + USE SIGNAL ;
    - north_data\[2\] ( u_ram_north A_DOUT[2] ) ( u_north_q\[2\] D ) + USE SIGNAL ;
    - north_data\[3\] ( u_ram_north A_DOUT[3] ) ( u_north_q\[3\] D ) + USE SIGNAL ;
    - south_data\[0\] ( u_ram_south A_DOUT[0] ) ( u_south_q\[0\] D ) + USE SIGNAL ;
    - south_data\[1\] ( u_ram_south A_DOUT[1] ) ( u_south_q\[1\] D ) + USE SIGNAL ;
    - south_data\[2\] ( u_ram_south A_DOUT[2] ) ( u_south_q\[2\] D ) + USE SIGNAL ;
    - south_data\[3\] ( u_ram_south A_DOUT[3] ) ( u_south_q\[3\] D ) ( u_diode A ) + USE SIGNAL
      + ROUTED Metal2 ( 45000 29870 ) ( * 34800 ) ;
END NETS
END DESIGN
