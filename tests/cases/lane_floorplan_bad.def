VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dse_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
COMPONENTS 4 ;
    - sram_turned fakeram_256x64 + FIXED ( 540 540 ) W ;
    - sram_alone fakeram_256x64 + FIXED ( 100000 540 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 110000 100000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 60012 250 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 60204 149750 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 70012 149750 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_b CLK ) ;
    - flop_a_out ( flop_a QN ) ;
END NETS
END DESIGN
