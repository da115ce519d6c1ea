VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO otr_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90.000 BY 92.070 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 89.700 40.032 90.000 40.056 ;
    END
  END scan_in[0]
END otr_bank
END LIBRARY
