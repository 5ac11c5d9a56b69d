VERSION 5.8 ;
DESIGN kyllini_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 332208 213840 ) ;
# leakage recovery left undone: four of the eight counted cells are SLVT
COMPONENTS 11 ;
    - bank_0 fakeram7_256x256 + FIXED ( 10000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 3456 4320 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3564 4320 ) N ;
    - register_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
    - register_1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
    - adder_0 FAx1_ASAP7_75t_SL + PLACED ( 8000 4320 ) N ;
    - adder_1 FAx1_ASAP7_75t_SL + PLACED ( 9000 4320 ) N ;
    - buffer_0 BUFx4_ASAP7_75t_SL + PLACED ( 10000 4320 ) N ;
    - buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 11000 4320 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 13000 4320 ) N ;
END COMPONENTS
END DESIGN
