VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_l
  FOREIGN views_l 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  79.9 0 80.1 0.72 ;
    END
  END clk
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 69.9 0.72 70.1 ;
    END
  END in_a
  PIN out_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  59.9 49.07 60.1 49.79 ;
    END
  END out_b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  1 75 39 85 ;
        RECT  1 15 119 25 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  1 90 39 100 ;
        RECT  1 30 119 40 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
     RECT  0 0 120 50 ;
     RECT  0 50 40 100 ;
    LAYER Metal1 ;
     RECT  1 1 119 50 ;
     RECT  1 50 39 99 ;
  END
END views_l

END LIBRARY
