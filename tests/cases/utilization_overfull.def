VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kyllini_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4860 3240 ) ;
# four rows of 2.7 um hold 2.9 um2, about 30% short of the cells' area at 52%
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - register_0 SDFHx1_ASAP7_75t_R ;
    - register_1 SDFHx1_ASAP7_75t_R ;
    - register_2 SDFHx1_ASAP7_75t_R ;
    - register_3 SDFHx1_ASAP7_75t_L ;
    - register_4 SDFHx1_ASAP7_75t_L ;
    - inverter_0 INVx1_ASAP7_75t_R ;
    - inverter_1 INVx1_ASAP7_75t_R ;
    - inverter_2 INVx1_ASAP7_75t_SL ;
    - inverter_3 INVx1_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
