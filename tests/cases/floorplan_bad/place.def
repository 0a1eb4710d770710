# a square die with a turned bank, pins on the wrong edges and no low-density strip
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN funchal_tre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 198650 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_engine\[0\].u_engine.u_bank0.u_ram fakeram7_256x256 + FIXED ( 10000 100000 ) W ;
    - g_engine\[0\].u_engine.u_bank1.u_ram fakeram7_256x256 + FIXED ( 60000 100000 ) N ;
    - g_engine\[0\].u_engine.u_context.u_ram fakeregfile_64x64 + FIXED ( 150000 10000 ) N ;
    - u_apb.req_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - through_in_data[0] + NET through_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 150000 ) N ;
    - rel_out_valid + NET rel_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 20000 ) N ;
    - desc_in_valid + NET desc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 0 ) ( 12 24 )
        + PLACED ( 200000 20000 ) N ;
END PINS
END DESIGN
