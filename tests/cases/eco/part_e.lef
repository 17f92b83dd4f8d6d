# ------------------------------------------------------------------
# part_e.lef  Partition abstract for the eco abstract comparison
# ------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO part_e
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN part_e 0 0 ;
  SIZE 40 BY 30 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.964 0.000 20.036 0.300 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.964 0.300 15.036 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.700 14.964 40.000 15.036 ;
    END
  END dout
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 1.000 0.000 39.000 30.000 ;
    LAYER M5 ;
      RECT 1.000 1.000 39.000 30.000 ;
  END
END part_e

END LIBRARY
