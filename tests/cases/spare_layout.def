VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kyllini_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 110000 ) ;
# two spare groups; chain 0 on clk passes a clock-gated register and ends in a buffer, chain 1 is on pclk
COMPONENTS 46 ;
    - bank_0_0 fakeram7_256x256 + FIXED ( 30000 20000 ) FN ;
    - bank_0_1 fakeram7_256x256 + FIXED ( 30000 65000 ) FN ;
    - bank_1_0 fakeram7_256x256 + FIXED ( 70000 20000 ) N ;
    - bank_1_1 fakeram7_256x256 + FIXED ( 70000 65000 ) N ;
    - bank_2_0 fakeram7_256x256 + FIXED ( 110000 20000 ) FN ;
    - bank_2_1 fakeram7_256x256 + FIXED ( 110000 65000 ) FN ;
    - bank_3_0 fakeram7_256x256 + FIXED ( 150000 20000 ) N ;
    - bank_3_1 fakeram7_256x256 + FIXED ( 150000 65000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 5000 5130 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5500 5130 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 60000 15120 ) N ;
    - clkbuf_1_0_clk BUFx4_ASAP7_75t_R + PLACED ( 62000 30240 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 91000 37800 ) N ;
    - clkinv_0_pclk CKINVDCx10_ASAP7_75t_R + PLACED ( 40000 11880 ) N ;
    - clkinv_1_pclk CKINVDCx10_ASAP7_75t_R + PLACED ( 45000 8100 ) N ;
    - input_scan_en BUFx2_ASAP7_75t_R + PLACED ( 20000 15120 ) N ;
    - hold_scan_en HB1xp67_ASAP7_75t_R + PLACED ( 25000 15120 ) N ;
    - input_scan_in_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 40500 ) N ;
    - output_scan_out_0 BUFx2_ASAP7_75t_R + PLACED ( 100000 5130 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 55000 49950 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 65000 40500 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 92000 35100 ) N ;
    - and0 AND2x2_ASAP7_75t_R + PLACED ( 58000 35100 ) N ;
    - p0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 5130 ) N ;
    - p1 SDFHx1_ASAP7_75t_R + PLACED ( 80000 5130 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + PLACED ( 59500 44550 ) FS ;
    - spare_g00_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 57000 44820 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 58500 44820 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 60000 44820 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 61500 44820 ) N ;
    - spare_g00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 63000 44820 ) N ;
    - spare_g00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 57000 45090 ) FS ;
    - spare_g00_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 58500 45090 ) FS ;
    - spare_g00_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 60000 45090 ) FS ;
    - spare_g00_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 61500 45090 ) FS ;
    - spare_g01_tie TIELOx1_ASAP7_75t_R + PLACED ( 59500 9720 ) FS ;
    - spare_g01_pdff_0 SDFHx1_ASAP7_75t_R + PLACED ( 57000 9990 ) N ;
    - spare_g01_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 58500 9990 ) N ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 60000 9990 ) N ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 61500 9990 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 63000 9990 ) N ;
    - spare_g01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 57000 10260 ) FS ;
    - spare_g01_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 58500 10260 ) FS ;
    - spare_g01_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 60000 10260 ) FS ;
    - spare_g01_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 61500 10260 ) FS ;
    - spare_g01_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 63000 10260 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 50000 ) N ;
    - pdata_in + NET pdata_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) ( clock_gate CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_1_0_clk Y ) ( r0 CLK ) ( r1 CLK ) ( spare_g00_dff_0 CLK ) ( spare_g01_dff_0 CLK ) + USE CLOCK ;
    - gated_clk ( clock_gate GCLK ) ( r2 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( clkinv_0_pclk A ) + USE CLOCK ;
    - clknet_0_pclk ( clkinv_0_pclk Y ) ( clkinv_1_pclk A ) + USE CLOCK ;
    - clknet_leaf_0_pclk ( clkinv_1_pclk Y ) ( p0 CLK ) ( p1 CLK ) ( spare_g01_pdff_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input_scan_en A ) + USE SIGNAL ;
    - scan_en_buffered ( input_scan_en Y ) ( hold_scan_en A ) + USE SIGNAL ;
    - scan_en_leaf ( hold_scan_en Y ) ( r0 SE ) ( r1 SE ) ( r2 SE ) ( p0 SE ) ( p1 SE ) ( clock_gate SE ) ( spare_g00_dff_0 SE ) ( spare_g01_dff_0 SE ) ( spare_g01_pdff_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input_scan_in_0 A ) + USE SIGNAL ;
    - chain0_in ( input_scan_in_0 Y ) ( r0 SI ) + USE SIGNAL ;
    - chain0_1 ( r0 QN ) ( spare_g00_dff_0 SI ) ( and0 A ) + USE SIGNAL ;
    - spare_g00_dff_0_scan ( spare_g00_dff_0 QN ) ( r1 SI ) + USE SIGNAL ;
    - chain0_2 ( r1 QN ) ( r2 SI ) ( and0 B ) + USE SIGNAL ;
    - chain0_3 ( r2 QN ) ( spare_g01_dff_0 SI ) + USE SIGNAL ;
    - spare_g01_dff_0_scan ( spare_g01_dff_0 QN ) ( output_scan_out_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( output_scan_out_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( p0 SI ) + USE SIGNAL ;
    - chain1_1 ( p0 QN ) ( spare_g01_pdff_0 SI ) ( p1 D ) + USE SIGNAL ;
    - spare_g01_pdff_0_scan ( spare_g01_pdff_0 QN ) ( p1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( p1 QN ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( r0 D ) ( r1 D ) ( clock_gate ENA ) + USE SIGNAL ;
    - and_out ( and0 Y ) ( r2 D ) + USE SIGNAL ;
    - pdata_in ( PIN pdata_in ) ( p0 D ) + USE SIGNAL ;
    - spare_g00_tie_net ( spare_g00_tie L ) ( spare_g00_dff_0 D ) ( spare_g00_inv_0 A ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_aoi21_0 A1 ) ( spare_g00_aoi21_0 A2 ) ( spare_g00_aoi21_0 B )
      ( spare_g00_oai21_0 A1 ) ( spare_g00_oai21_0 A2 ) ( spare_g00_oai21_0 B ) ( spare_g00_ao22_0 A1 ) ( spare_g00_ao22_0 A2 ) ( spare_g00_ao22_0 B1 ) ( spare_g00_ao22_0 B2 ) ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B ) ( spare_g00_buf_0 A ) + USE SIGNAL ;
    - spare_g01_tie_net ( spare_g01_tie L ) ( spare_g01_pdff_0 D ) ( spare_g01_dff_0 D ) ( spare_g01_inv_0 A ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_aoi21_0 A1 ) ( spare_g01_aoi21_0 A2 )
      ( spare_g01_aoi21_0 B ) ( spare_g01_oai21_0 A1 ) ( spare_g01_oai21_0 A2 ) ( spare_g01_oai21_0 B ) ( spare_g01_ao22_0 A1 ) ( spare_g01_ao22_0 A2 ) ( spare_g01_ao22_0 B1 ) ( spare_g01_ao22_0 B2 ) ( spare_g01_xor2_0 A ) ( spare_g01_xor2_0 B ) ( spare_g01_buf_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
