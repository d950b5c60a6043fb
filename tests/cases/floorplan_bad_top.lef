VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_buf_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_sdfrbpq_1

MACRO hts_ink
  CLASS BLOCK ;
  SIZE 1000 BY 600 ;
END hts_ink

END LIBRARY
