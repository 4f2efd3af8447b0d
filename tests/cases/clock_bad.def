VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN limestone_rip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1031 BY 1 STEP 54 0 ;
TRACKS X 116 DO 749 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 749 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 749 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 938 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1666 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 105 STEP 570 ;
GCELLGRID Y 0 DO 35 STEP 570 ;
COMPONENTS 3 ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 55000 15000 ) N ;
    - u_free DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 3000 ) N ;
    - u_gate ICGx2_ASAP7_75t_L + PLACED ( 50000 15000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 10000 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 15000 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_gate CLK ) + USE SIGNAL
      + ROUTED M3 ( 50733 10179 ) ( * 15165 )
      NEW M3 ( 9 10000 ) ( * 10179 )
      NEW M2 ( 50733 15165 ) ( 50756 * )
      NEW M2 ( 9 10179 ) ( 50733 * )
      NEW M3 ( 9 10000 ) VIA34
      NEW M2 ( 50733 15165 ) VIA23
      NEW M2 ( 50733 10179 ) VIA23
      NEW M2 ( 9 10179 ) VIA23
      NEW M1 ( 50756 15165 ) VIA12
      NEW M4 ( 9 10000 ) ( -30 * )
      NEW M4 ( 9 10000 ) RECT ( 0 -12 33 12 )  ;
    - fab_clk ( PIN fab_clk ) ( u_free CLK ) + USE SIGNAL
      + ROUTED M3 ( 12069 3195 ) ( * 4743 )
      NEW M3 ( 9 4743 ) ( * 5000 )
      NEW M2 ( 9 4743 ) ( 12069 * )
      NEW M2 ( 12069 3195 ) ( 12108 * )
      NEW M3 ( 9 5000 ) VIA34
      NEW M2 ( 12069 4743 ) VIA23
      NEW M2 ( 9 4743 ) VIA23
      NEW M2 ( 12069 3195 ) VIA23
      NEW M1 ( 12108 3195 ) VIA12
      NEW M4 ( 9 5000 ) ( -30 * )
      NEW M4 ( 9 5000 ) RECT ( 0 -12 33 12 )  ;
    - gated_clk ( u_gate GCLK ) ( u_flop CLK ) + USE SIGNAL
      + ROUTED M2 ( 50999 15201 ) ( 55108 * )
      NEW M1 ( 55108 15201 ) VIA12
      NEW M1 ( 50999 15201 ) VIA12 ;
    - q_free ( u_free QN ) ( u_free D ) + USE SIGNAL
      + ROUTED M2 ( 12243 3087 ) ( 13053 * )
      NEW M1 ( 13053 3087 ) VIA12
      NEW M1 ( 12243 3087 ) VIA12 ;
    - q_gated ( u_flop QN ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 55243 15075 ) ( 56053 * )
      NEW M1 ( 56053 15075 ) VIA12
      NEW M1 ( 55243 15075 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( u_gate ENA ) + USE SIGNAL
      + ROUTED M3 ( 50049 15075 ) ( * 15120 )
      NEW M3 ( 9 15000 ) ( * 15075 )
      NEW M2 ( 50081 15120 ) ( 50135 * )
      NEW M2 ( 50049 15120 ) ( 50081 * )
      NEW M2 ( 9 15075 ) ( 50049 * )
      NEW M3 ( 9 15000 ) VIA34
      NEW M2 ( 50049 15120 ) VIA23
      NEW M2 ( 50049 15075 ) VIA23
      NEW M2 ( 9 15075 ) VIA23
      NEW M1 ( 50135 15120 ) VIA12
      NEW M1 ( 50081 15120 ) VIA12
      NEW M4 ( 9 15000 ) ( -30 * )
      NEW M4 ( 9 15000 ) RECT ( 0 -12 33 12 )  ;
END NETS
END DESIGN
