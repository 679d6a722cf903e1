VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE unithd
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.46 BY 2.72 ;
END unithd

LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.34 ;
  WIDTH 0.14 ;
  SPACING 0.14 ;
END met1

LAYER met2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.46 ;
  WIDTH 0.14 ;
  SPACING 0.14 ;
END met2

LAYER met3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.68 ;
  WIDTH 0.3 ;
  SPACING 0.3 ;
END met3

LAYER met4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.92 ;
  WIDTH 0.3 ;
  SPACING 0.3 ;
END met4

MACRO BUF
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  SITE unithd ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END BUF

MACRO DFF
  CLASS CORE ;
  SIZE 7.36 BY 2.72 ;
  SITE unithd ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END DFF

MACRO BANKA
  CLASS BLOCK ;
  SIZE 147.5 BY 80 ;
  PIN addr[0]
    DIRECTION INPUT ;
    PORT
      LAYER met4 ;
        RECT 20 79 20.4 80 ;
    END
  END addr[0]
  PIN addr[1]
    DIRECTION INPUT ;
    PORT
      LAYER met4 ;
        RECT 30 79 30.4 80 ;
    END
  END addr[1]
  PIN dout[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER met4 ;
        RECT 20 0 20.4 1 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER met4 ;
        RECT 30 0 30.4 1 ;
    END
  END dout[1]
  OBS
    LAYER met4 ;
      RECT 0 0 147.5 80 ;
  END
END BANKA

MACRO BANKB
  CLASS BLOCK ;
  SIZE 110 BY 80 ;
  PIN addr[0]
    DIRECTION INPUT ;
    PORT
      LAYER met4 ;
        RECT 20 79 20.4 80 ;
    END
  END addr[0]
  PIN addr[1]
    DIRECTION INPUT ;
    PORT
      LAYER met4 ;
        RECT 30 79 30.4 80 ;
    END
  END addr[1]
  PIN dout[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER met4 ;
        RECT 20 0 20.4 1 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER met4 ;
        RECT 30 0 30.4 1 ;
    END
  END dout[1]
END BANKB

END LIBRARY
