VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_sdfrbp_1
  CLASS CORE ;
  SIZE 18.24 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_sdfrbp_1

MACRO sg13g2_nand2_2
  CLASS CORE ;
  SIZE 2.88 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_nand2_2

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_tielo

MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 300 BY 150 ;
END RM_IHPSG13_1P_512x64_c2_bm_bist

END LIBRARY
