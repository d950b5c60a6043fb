VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.16 ;
  SPACING 0.18 ;
END Metal1

LAYER Via1
  TYPE CUT ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal2

LAYER Via2
  TYPE CUT ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal3

VIA Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via2_YX

MACRO test_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 7.2 BY 7.2 ;
  OBS
    LAYER Metal2 ;
      RECT 0 0 7.2 7.2 ;
    LAYER Metal3 ;
      RECT 0 0 7.2 7.2 ;
  END
END test_ram

END LIBRARY
