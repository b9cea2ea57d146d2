VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO sdu_slice
  FOREIGN sdu_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 80 BY 30 ;
  PIN bank_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 79.958 15.012 80 15.036 ;
    END
  END bank_valid
  OBS
    LAYER M6 ;
      RECT 0 0 80 1.408 ;
      RECT 0 3.584 80 30 ;
  END
END sdu_slice

MACRO sdu_tracker
  FOREIGN sdu_tracker 0 0 ;
  CLASS BLOCK ;
  SIZE 80 BY 20 ;
  PIN l2_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.012 19.958 40.036 20 ;
    END
  END l2_req_valid
END sdu_tracker

END LIBRARY
