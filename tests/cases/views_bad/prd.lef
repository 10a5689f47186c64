VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO prd
  FOREIGN prd 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50 0 50.2 0.72 ;
    END
  END core_clk
  PIN fe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 0 20.2 0.72 ;
    END
  END fe_clk
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 40 100 40.2 ;
    END
  END m_axis_tvalid
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40 0.72 40.2 ;
    END
  END s_axis_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  5 20 95 24 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 75 ;
    LAYER Metal2 ;
     RECT  0 0 100 75 ;
    LAYER Metal3 ;
     RECT  0 0 100 75 ;
    LAYER Metal4 ;
     RECT  0 0 100 75 ;
    LAYER Metal5 ;
     RECT  0 0 100 75 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 75 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 75 ;
  END
END prd
END LIBRARY
