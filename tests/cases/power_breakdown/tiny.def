VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - clkbuf_1_gclk BUFx2_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - alpha.gate.icg ICGx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - alpha.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - alpha.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - alpha.count\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - alpha.count\[0\]$_DFF_P__7 TIELOx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - beta.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - beta.mem.macro fakeram_16x8 + FIXED ( 10000 10000 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 1000 3000 ) N ;
    - _002_ BUFx2_ASAP7_75t_R + PLACED ( 2000 3000 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - _004_ BUFx2_ASAP7_75t_R + PLACED ( 4000 3000 ) N ;
    - _005_ BUFx2_ASAP7_75t_R + PLACED ( 5000 3000 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 6000 3000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - out_q + NET q3 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_clk Y ) ( alpha.gate.icg CLK ) ( beta.state$_DFF_P_ CLK )
      ( beta.mem.macro clk ) + USE CLOCK
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 10000 ) ;
    - gclk ( alpha.gate.icg GCLK ) ( clkbuf_1_gclk A ) + USE CLOCK ;
    - gclk_buf ( clkbuf_1_gclk Y ) ( alpha.count\[0\]$_DFF_P_ CLK ) ( alpha.count\[1\]$_DFF_P_ CLK )
      ( alpha.count\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( _001_ Y ) ( alpha.gate.icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( alpha.gate.icg SE ) ( alpha.count\[0\]$_DFF_P_ SE ) ( alpha.count\[1\]$_DFF_P_ SE )
      ( alpha.count\[2\]$_DFF_P_ SE ) ( beta.state$_DFF_P_ SE ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( _002_ A ) ( _003_ A ) + USE SIGNAL ;
    - _n1 ( _002_ Y ) ( alpha.count\[0\]$_DFF_P_ D ) ( alpha.count\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - tie_lo ( alpha.count\[0\]$_DFF_P__7 L ) ( alpha.count\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q0 ( alpha.count\[0\]$_DFF_P_ QN ) ( alpha.count\[1\]$_DFF_P_ D ) ( alpha.count\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q1 ( alpha.count\[1\]$_DFF_P_ QN ) ( alpha.count\[2\]$_DFF_P_ SI ) ( beta.state$_DFF_P_ SI ) ( _005_ A )
      + USE SIGNAL ;
    - q2 ( beta.state$_DFF_P_ QN ) ( _001_ A ) + USE SIGNAL ;
    - q3 ( alpha.count\[2\]$_DFF_P_ QN ) ( PIN out_q ) + USE SIGNAL ;
    - _n5 ( _003_ Y ) ( _004_ A ) + USE SIGNAL ;
    - _n3 ( _004_ Y ) ( beta.state$_DFF_P_ D ) + USE SIGNAL ;
    - _n4 ( _005_ Y ) ( beta.mem.macro addr_in[0] ) + USE SIGNAL ;
    - rd0 ( beta.mem.macro rd_out[0] ) ( output1 A ) + USE SIGNAL ;
    - out_y ( output1 Y ) ( PIN out_y ) + USE SIGNAL ;
END NETS
END DESIGN
