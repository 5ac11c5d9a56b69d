VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kyllini_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300888 194400 ) ;
ROW ROW_0 asap7sc7p5t 3456 4320 N DO 5444 BY 1 STEP 54 0 ;
ROW ROW_687 asap7sc7p5t 3456 189810 FS DO 5444 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - buffer\[0\].bank\[0\].u_bank.u_macro fakeram7_256x256 + FIXED ( 45522 106080 ) FN ;
    - buffer\[0\].bank\[2\].u_bank.u_macro fakeram7_256x256 + FIXED ( 45522 21600 ) FN ;
    - buffer\[1\].bank\[0\].u_bank.u_macro fakeram7_256x256 + FIXED ( 96768 106080 ) FN ;
    - buffer\[1\].bank\[2\].u_bank.u_macro fakeram7_256x256 + FIXED ( 96768 21600 ) N ;
    - buffer\[0\].bank\[1\].u_bank.u_macro fakeram7_256x256 + FIXED ( 158058 106080 ) FN ;
    - buffer\[0\].bank\[3\].u_bank.u_macro fakeram7_256x256 + FIXED ( 158058 21600 ) FN ;
    - buffer\[1\].bank\[1\].u_bank.u_macro fakeram7_256x256 + FIXED ( 209304 106080 ) N ;
    - buffer\[1\].bank\[3\].u_bank.u_macro fakeram7_256x256 + FIXED ( 209304 21600 ) N ;
    - table\[0\].u_table.u_macro fakeram_256x128 + FIXED ( 250560 106080 ) N ;
    - table\[1\].u_table.u_macro fakeram_256x128 + FIXED ( 250560 21600 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 79000 50000 ) N ;
END COMPONENTS
PINS 5 ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 300792 90012 ) N ;
    - dep_tdata[0] + NET dep_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 300792 90060 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 150012 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20012 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 30012 96 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M7 RECT ( 10368 0 ) ( 13824 194400 ) ;
    - LAYER M7 RECT ( 20736 0 ) ( 24192 194400 ) ;
    - PLACEMENT + SOFT RECT ( 78772 15600 ) ( 96768 21600 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 12000 4320 ) ( 12000 190080 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - pix_tdata[0] ( PIN pix_tdata[0] ) ( flop_a D ) + USE SIGNAL
      + ROUTED M8 ( 100000 90000 ) ( 120000 * ) ;
END NETS
END DESIGN
