VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fau_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237600 297000 ) ;
COMPONENTS 3 ;
    - u_lane0 fau_lane + FIXED ( 4050 252720 ) N ;
    - u_lane1 fau_lane + FIXED ( 4050 210600 ) N ;
    - u_lane2 fau_lane + FIXED ( 4050 174420 ) N ;
END COMPONENTS
END DESIGN
