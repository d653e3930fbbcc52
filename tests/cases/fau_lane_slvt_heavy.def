VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fau_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) FS ;
- slow_path_0 INVx2_ASAP7_75t_SL + PLACED ( 216 0 ) FS ;
- slow_path_1 NAND2x1_ASAP7_75t_SL + PLACED ( 432 0 ) FS ;
- slow_path_2 BUFx2_ASAP7_75t_SL + PLACED ( 216 270 ) N ;
- other_path BUFx2_ASAP7_75t_L + PLACED ( 648 270 ) N ;
END COMPONENTS
END DESIGN
