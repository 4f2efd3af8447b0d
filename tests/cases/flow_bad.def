VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - middle BUFx2_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - last DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 2700 ) N ;
    - memory fakeram7_256x32 + PLACED ( 10000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 10000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 12000 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 10000 ) N ;
    - spare + NET middle_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 20000 12000 ) N ;
END PINS
NETS 5 ;
    - clock ( PIN clock ) ( first CLK ) ( last CLK ) ( memory clk ) + USE SIGNAL ;
    - data ( PIN data ) ( first D ) + USE SIGNAL ;
    - first_out ( first QN ) ( middle A ) + USE SIGNAL ;
    - middle_out ( middle Y ) ( last D ) ( PIN spare ) + USE SIGNAL ;
    - result ( last QN ) ( PIN result ) + USE SIGNAL ;
END NETS
END DESIGN
