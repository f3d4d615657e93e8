VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ddc_chan
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  50.62 0 50.82 0.72 ;
    END
  END clk
  PIN ring_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.62 40 60.82 40.72 ;
    END
  END ring_in[0]
  PIN ring_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  70.62 0 70.82 ;
    END
  END ring_out[0]
END ddc_chan

END LIBRARY
