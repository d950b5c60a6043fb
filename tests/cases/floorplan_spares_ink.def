VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hts_ink ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;

ROW band_0 CoreSite 0 151200 FS DO 2083 BY 1 STEP 480 0 ;
ROW band_1 CoreSite 0 154980 N DO 2083 BY 1 STEP 480 0 ;
ROW band_2 CoreSite 0 196560 N DO 2083 BY 1 STEP 480 0 ;
ROW band_3 CoreSite 0 200340 FS DO 2083 BY 1 STEP 480 0 ;

COMPONENTS 10 ;
    - bank_0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 250000 ) N ;
    - bank_1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - bank_2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 700000 250000 ) N ;
    - bank_3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 700000 0 ) FS ;
    - west_q sg13g2_sdfrbpq_1 + PLACED ( 20160 196560 ) N ;
    - middle_q sg13g2_sdfrbpq_1 + PLACED ( 499680 196560 ) N ;
    - east_q sg13g2_sdfrbpq_1 + PLACED ( 960000 196560 ) N ;
    - spare_band_1_0 sg13g2_sdfrbp_1 + FIXED ( 40320 200340 ) FS ;
    - spare_band_1_1 sg13g2_nand2_2 + FIXED ( 60000 200340 ) FS ;
    - spare_band_1_tie_low_0 sg13g2_tielo + FIXED ( 63360 200340 ) FS ;
END COMPONENTS

NETS 1 ;
    - spare_band_1_low_0 ( spare_band_1_tie_low_0 L_LO ) ( spare_band_1_0 D ) ( spare_band_1_1 A ) ( spare_band_1_1 B ) + USE SIGNAL ;
END NETS

END DESIGN
