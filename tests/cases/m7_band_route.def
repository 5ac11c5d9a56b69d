VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kyllini_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20736 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 384 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 384 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1080 N DO 384 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1350 FS DO 384 BY 1 STEP 54 0 ;
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 6912 0 ) ( 10368 2160 ) ;
    - LAYER M7 RECT ( 17280 0 ) ( 20736 2160 ) ;
END BLOCKAGES
# a signal wire that the router ran up the first reserved band
NETS 1 ;
    - splat_merge_data
      + ROUTED M7 ( 8064 540 ) ( 8064 1620 ) ;
END NETS
END DESIGN
