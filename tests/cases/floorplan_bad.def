VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limestone_rip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 1 ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
END COMPONENTS

PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 0 ) N ;
- sample0_valid + NET sample0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 199952 100000 ) N ;
END PINS

NETS 2 ;
- core_clk ( PIN core_clk ) ( u_flop CLK ) ;
- sample0_valid ( PIN sample0_valid ) ( u_flop D ) ;
END NETS

END DESIGN
