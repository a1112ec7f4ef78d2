# Bad case for the IR map script: one tile whose own VDD drop (16 mV) and the top's (6 mV) add
# to 27.5 mV at 1.25 times power, over the 21 mV limit
VERSION 5.8 ;
DESIGN coal_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 130000 ) ;
COMPONENTS 1 ;
    - u_tile0 coal_tile + FIXED ( 1800 3840 ) N ;
END COMPONENTS
END DESIGN
