VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
TRACKS X 16 DO 875 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
TRACKS X 12 DO 1166 STEP 48 LAYER M5 ;
GCELLGRID X 0 DO 99 STEP 570 ;
GCELLGRID Y 0 DO 71 STEP 570 ;
VIAS 1 ;
    - via6_7_test + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 0 0 11  ;
END VIAS
NONDEFAULTRULES 1 ;
    - wide_rule
      + LAYER M7 WIDTH 32 SPACING 96 ;
END NONDEFAULTRULES
COMPONENTS 14 ;
    - g_slice\[0\].u_slice tsc_slice + FIXED ( 4000 2000 ) N ;
    - g_slice\[1\].u_slice tsc_slice + FIXED ( 32000 2000 ) N ;
    - g_slice\[2\].u_slice tsc_slice
      + FIXED ( 32000 28000 ) FS ;
    - g_slice\[3\].u_slice tsc_slice + FIXED ( 4000 28000 ) FS ;
    - input1 BUFx12f_ASAP7_75t_L + PLACED ( 9900 540 ) N ;
    - input2 BUFx12f_ASAP7_75t_L + PLACED ( 10400 540 ) N ;
    - input3 BUFx12f_ASAP7_75t_L + PLACED ( 39900 540 ) N ;
    - output4 BUFx4_ASAP7_75t_L + PLACED ( 11900 39000 ) FS ;
    - landing_op0_data_0_ BUFx4_ASAP7_75t_L + PLACED ( 9900 13000 ) N ;
    - landing_op0_data_1_812 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10400 13000 ) N ;
    - landing_op0_valid BUFx4_ASAP7_75t_L + PLACED ( 39900 13000 ) N ;
    - landing_l1_req_data_0_ BUFx12f_ASAP7_75t_L + PLACED ( 11900 26800 ) FS ;
    - u_core.ctrl_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 28000 14000 ) N ;
END COMPONENTS
PINS 6 ;
    - op0_data[0] + NET op0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + PLACED ( 10016 128 ) N ;
    - op0_data[1] + NET op0_data[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + PLACED ( 10528 128 ) N ;
    - op0_valid + NET op0_valid + DIRECTION INPUT + USE SIGNAL
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + PLACED ( 40016 128 ) N ;
    - l1_req_data[0] + NET l1_req_data[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + PLACED ( 12016 39872 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 28020 48 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + PLACED ( 28080 128 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 400 + SHAPE STRIPE ( 10272 0 ) ( * 40000 )
      NEW M7 400 + SHAPE STRIPE ( 40272 0 ) ( * 40000 )
      NEW M7 0 + SHAPE STRIPE ( 10272 20000 ) via6_7_test ;
END SPECIALNETS
NETS 15 ;
    - op0_data[0] ( PIN op0_data[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED M7 ( 10016 128 ) ( * 540 ) VIA67 ( 9950 * ) ;
    - op0_data[1] ( PIN op0_data[1] ) ( input2 A ) + USE SIGNAL
      + ROUTED M7 ( 10528 128 ) ( * 540 ) VIA67 ( 10450 * ) ;
    - op0_valid ( PIN op0_valid ) ( input3 A ) + USE SIGNAL
      + ROUTED M7 ( 40016 128 ) ( * 540 ) VIA67 ( 39950 * ) ;
    - run0 ( input1 Y ) ( landing_op0_data_0_ A ) + USE SIGNAL
      + ROUTED M6 ( 9990 700 ) ( 10016 * ) via6_7_test
      NEW M7 ( 10016 700 0 ) ( * 13100 0 )
      NEW M7 ( 10016 13100 ) RECT ( -16 -40 16 40 )
      NEW M7 ( 10016 13100 ) VIA67 ( 9950 * ) ;
    - landing_op0_data_1_ ( input2 Y ) ( landing_op0_data_1_812 A ) + USE SIGNAL + WEIGHT 2
      + ROUTED M6 ( 10490 700 ) MASK 2 ( 10528 * ) VIA67
      NEW M7 ( 10528 700 ) ( * 13100 )
      NEW M7 ( 10528 13100 ) MASK 031 VIA67 ;
    - run2 ( input3 Y ) ( landing_op0_valid A ) + USE SIGNAL + SOURCE TIMING
      + ROUTED M7 ( 40016 700 ) ( * 6000 ) VIRTUAL ( 40016 6100 ) ( * 13100 ) ;
    - l1run ( landing_l1_req_data_0_ Y ) ( output4 A ) + USE SIGNAL + NONDEFAULTRULE wide_rule
      + ROUTED M7 TAPER ( 12016 26900 ) ( * 39100 )
      NEW M7 ( 12016 39100 ) VIA67 E ;
    - l1_req_data[0] ( PIN l1_req_data[0] ) ( output4 Y ) + USE SIGNAL
      + ROUTED M7 ( 12016 39872 ) ( * 39100 ) ;
    - s_data0 ( landing_op0_data_0_ Y ) ( u_core.ctrl_reg D ) + USE SIGNAL
      + ROUTED M4 ( 9950 13200 ) ( 20000 * ) ( * 20000 ) ;
    - s_data1 ( landing_op0_data_1_812 Y ) ( u_core.ctrl_reg SI ) + USE SIGNAL
      + ROUTED M6 ( 10400 13200 ) ( 20000 * ) ;
    - s_valid ( landing_op0_valid Y ) ( u_core.ctrl_reg SE ) + USE SIGNAL
      + ROUTED M7 ( 40016 13200 ) ( * 20000 ) ;
    - u_core.q\[0\] ( u_core.ctrl_reg QN ) ( landing_l1_req_data_0_ A ) ( clkbuf_0_clk Y + SYNTHESIZED ) + USE SIGNAL
      + ROUTED M7 ( 20016 12000 ) ( * 20000 )
      NEW M6 ( 20016 20000 ) ( 11900 * ) ( * 26700 ) ;
    - scan_en ( PIN scan_en ) ( u_core.ctrl_reg SE ) + USE SIGNAL
      + ROUTED M5 ( 28020 48 ) ( * 14000 ) VIA45 ( 20000 * ) ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M7 ( 28080 128 ) ( * 14000 ) ;
    - tie_high ( u_core.ctrl_reg RESETN ) + USE POWER
      + ROUTED M7 ( 40272 3000 ) ( * 9000 ) ;
END NETS
END DESIGN
