VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO test_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 4.87 0 5.13 0.26 ;
    END
  END A_DOUT[0]
  PIN A_DOUT[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 14.87 0 15.13 0.26 ;
    END
  END A_DOUT[1]
  PIN A_DOUT[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 24.87 0 25.13 0.26 ;
    END
  END A_DOUT[2]
  PIN A_DOUT[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 34.87 0 35.13 0.26 ;
    END
  END A_DOUT[3]
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.87 0 20.13 0.26 ;
    END
  END A_CLK
END test_ram

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 16.8 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 2.0 1.5 2.3 2.1 ;
    END
  END D
  PIN SCD
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 4.0 1.5 4.3 2.1 ;
    END
  END SCD
END sg13g2_sdfrbpq_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.3 1.5 0.6 2.1 ;
    END
  END A
  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.3 1.5 1.6 2.1 ;
    END
  END X
END sg13g2_buf_1

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  ORIGIN 0 0 ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.5 1.5 0.8 2.1 ;
    END
  END A
END sg13g2_antennanp

END LIBRARY
