VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capture_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 90000 ) ;
COMPONENTS 12 ;
    - u_ram_north test_ram + FIXED ( 10000 60000 ) N ;
    - u_ram_south test_ram + FIXED ( 10000 10000 ) FS ;
    - u_north_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 6600 52440 ) FS ;
    - u_north_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 47020 48660 ) N ;
    - u_north_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 26600 52440 ) FS ;
    - u_north_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 36600 48660 ) N ;
    - u_north_buffer sg13g2_buf_1 + PLACED ( 24000 56220 ) N ;
    - u_south_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 6600 33000 ) N ;
    - u_south_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 16600 36780 ) FS ;
    - u_south_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 26600 33000 ) N ;
    - u_south_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 36600 36780 ) FS ;
    - u_south_copy sg13g2_sdfrbpq_1 + PLACED ( 16600 40560 ) N ;
END COMPONENTS
NETS 9 ;
    - north_data\[0\] ( u_ram_north A_DOUT[0] ) ( u_north_q\[0\] D ) + USE SIGNAL ;
    - north_data\[1\] ( u_ram_north A_DOUT[1] ) ( u_north_q\[1\] D ) + USE SIGNAL ;
    - north_data\[2\] ( u_ram_north A_DOUT[2] ) ( u_north_buffer A ) + USE SIGNAL ;
    - north_buffered ( u_north_buffer X ) ( u_north_q\[2\] D ) + USE SIGNAL ;
    - north_data\[3\] ( u_ram_north A_DOUT[3] ) ( u_north_q\[3\] D ) + USE SIGNAL ;
    - south_data\[1\] ( u_ram_south A_DOUT[1] ) ( u_south_q\[1\] D ) ( u_south_copy D ) + USE SIGNAL ;
    - south_data\[2\] ( u_ram_south A_DOUT[2] ) ( u_south_q\[2\] D ) + USE SIGNAL ;
    - south_data\[3\] ( u_ram_south A_DOUT[3] ) ( u_south_q\[3\] SCD ) + USE SIGNAL ;
    - south_q0_input ( u_south_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
