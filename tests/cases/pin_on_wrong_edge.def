VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coal_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 1600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 1600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 1600 BY 1 STEP 54 0 ;
PINS 2 ;
- in_addr[0] + NET in_addr[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M3 ( -9 -135 ) ( 9 135 )
    + PLACED ( 5013 1215 ) N ;
- in_addr[1] + NET in_addr[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M3 ( -9 -135 ) ( 9 135 )
    + PLACED ( 7677 135 ) N ;
END PINS
NETS 2 ;
- in_addr[0] ( PIN in_addr[0] ) ;
- in_addr[1] ( PIN in_addr[1] ) ;
END NETS
END DESIGN
