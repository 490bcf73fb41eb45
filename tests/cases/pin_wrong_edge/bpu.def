VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48600 25920 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 820 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 820 BY 1 STEP 54 0 ;
PINS 2 ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48588 12012 ) N ;
    - prd_valid + NET prd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48588 6012 ) N ;
END PINS
NETS 2 ;
    - lkp_valid ( PIN lkp_valid ) + USE SIGNAL ;
    - prd_valid ( PIN prd_valid ) + USE SIGNAL ;
END NETS
END DESIGN
