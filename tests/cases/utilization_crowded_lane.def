# Lane core crowded past the utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dse_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2160 ) ;
ROW row_0 asap7sc7p5t 540 540 FS DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 N DO 40 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 540 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 540 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 540 1350 ) N ;
    - flop_0 SDFHx4_ASAP7_75t_R + PLACED ( 648 540 ) FS ;
    - flop_1 SDFHx4_ASAP7_75t_R + PLACED ( 648 810 ) N ;
    - flop_2 SDFHx4_ASAP7_75t_R + PLACED ( 648 1080 ) FS ;
    - flop_3 SDFHx4_ASAP7_75t_R + PLACED ( 648 1350 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2322 540 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 2322 810 ) N ;
END COMPONENTS
END DESIGN
