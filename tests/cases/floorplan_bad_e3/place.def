# the derivative's die with engines 1 and 2 swapped, engine 2 without its context table and a west pin beside the band
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN funchal_tre_e3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 377568 152280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6952 BY 1 STEP 54 0 ;
ROW ROW_555 asap7sc7p5t 1080 150930 FS DO 6952 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - g_engine\[0\].u_engine.u_bank0.u_ram fakeram7_256x256 + FIXED ( 15784 67200 ) FN ;
    - g_engine\[0\].u_engine.u_bank1.u_ram fakeram7_256x256 + FIXED ( 69034 67200 ) N ;
    - g_engine\[0\].u_engine.u_context.u_ram fakeregfile_64x64 + FIXED ( 54854 33840 ) N ;
    - g_engine\[2\].u_engine.u_bank0.u_ram fakeram7_256x256 + FIXED ( 102284 67200 ) FN ;
    - g_engine\[2\].u_engine.u_bank1.u_ram fakeram7_256x256 + FIXED ( 155534 67200 ) N ;
    - g_engine\[1\].u_engine.u_bank0.u_ram fakeram7_256x256 + FIXED ( 188784 67200 ) FN ;
    - g_engine\[1\].u_engine.u_bank1.u_ram fakeram7_256x256 + FIXED ( 242034 67200 ) N ;
    - g_engine\[1\].u_engine.u_context.u_ram fakeregfile_64x64 + FIXED ( 227854 33840 ) N ;
    - u_apb.req_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - desc_in_valid + NET desc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 35 100000 ) N ;
    - rel_out_valid + NET rel_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 377533 76000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT
      RECT ( 168784 1080 ) ( 291712 26080 ) ;
END BLOCKAGES
END DESIGN
