VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coal_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
- fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- slow_0 BUFx2_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
- slow_1 INVx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
- slow_2 INVx1_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
END COMPONENTS
END DESIGN
