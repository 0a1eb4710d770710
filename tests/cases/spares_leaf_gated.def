VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - FILLER_10_1185 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 63990 2700 ) N ;
    - FILLER_10_555 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 29970 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 99792 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 3780 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 99792 3780 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 12042 3240 ) N ;
    - clkbuf_1 BUFx2_ASAP7_75t_R + PLACED ( 80028 3240 ) N ;
    - clock_root_buffer BUFx2_ASAP7_75t_R + PLACED ( 30024 3240 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 14040 2700 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 15390 2700 ) N ;
    - spare_0_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 15552 2700 ) N ;
    - spare_0_tie_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 15768 2700 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 49032 2700 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 50382 2700 ) N ;
    - spare_1_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 50544 2700 ) N ;
    - spare_1_tie_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 50760 2700 ) N ;
    - spare_2_flop_0 SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 84024 2700 ) N ;
    - spare_2_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 85374 2700 ) N ;
    - spare_2_nand2_0 NAND2xp5_ASAP7_75t_R + SOURCE DIST + FIXED ( 85536 2700 ) N ;
    - spare_2_tie_0 TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 85752 2700 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 18036 3240 ) N ;
    - u_gated_reg SDFHx1_ASAP7_75t_R + PLACED ( 42012 3240 ) N ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 40014 3240 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 22032 3240 ) N ;
    - u_logic_0 CLUSTER + PLACED ( 2052 0 ) N ;
    - u_logic_1 CLUSTER + PLACED ( 36018 0 ) N ;
    - u_logic_2 CLUSTER + PLACED ( 70038 0 ) N ;
    - u_logic_3 CLUSTER + PLACED ( 2052 4320 ) N ;
    - u_logic_4 CLUSTER + PLACED ( 36018 4320 ) N ;
    - u_logic_5 CLUSTER + PLACED ( 70038 4320 ) N ;
    - u_ram case_ram + FIXED ( 60048 540 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 20034 3240 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 12 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 18000 12 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 12 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 24000 12 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 26000 12 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clock_root_buffer A ) + USE CLOCK ;
    - clk_gated ( u_icg GCLK ) ( u_gated_reg CLK ) ( spare_2_flop_0 CLK ) + USE CLOCK ;
    - clk_root ( clock_root_buffer Y ) ( clkbuf_0 A ) ( clkbuf_1 A ) ( u_icg CLK ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( u_reg CLK ) ( spare_0_flop_0 CLK ) ( spare_1_flop_0 CLK ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1 Y ) ( u_ram clk ) + USE CLOCK ;
    - in ( PIN in ) ( u_buf A ) + USE SIGNAL ;
    - n1 ( u_buf Y ) ( u_reg D ) ( u_icg ENA ) ( u_gated_reg D ) + USE SIGNAL
      + ROUTED M2 ( 18200 3375 ) ( 20100 * )
      NEW M1 ( 18200 3375 ) VIA12
      NEW M1 ( 20100 3375 ) VIA12 ;
    - n2 ( u_reg QN ) ( u_inv A ) ( u_gated_reg SI ) + USE SIGNAL ;
    - out ( PIN out ) ( u_inv Y ) + USE SIGNAL ;
    - scan_enable ( PIN scan_enable ) ( u_reg SE ) ( u_icg SE ) ( u_gated_reg SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg SI ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tie_0 L ) ( spare_0_inv_0 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B )
      ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) + USE SIGNAL ;
    - spare_1_low_0 ( spare_1_tie_0 L ) ( spare_1_inv_0 A ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B )
      ( spare_1_flop_0 D ) ( spare_1_flop_0 SE ) ( spare_1_flop_0 SI ) + USE SIGNAL ;
    - spare_1_inv_0_y ( spare_1_inv_0 Y ) + USE SIGNAL ;
    - spare_2_low_0 ( spare_2_tie_0 L ) ( spare_2_inv_0 A ) ( spare_2_nand2_0 A ) ( spare_2_nand2_0 B )
      ( spare_2_flop_0 D ) ( spare_2_flop_0 SE ) ( spare_2_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
