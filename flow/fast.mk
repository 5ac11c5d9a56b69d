# settings of the speed grade kyllini_sde_fast where they differ from flow/config.mk, read after it

# clock tree: a later clock for the registers that capture the guide, pixel and depth inputs, whose budgets count
# from the mean clock arrival (flow/scripts/port_skew.tcl)
export PORT_SKEW_INPUTS   = lum_* pix_* dep_tready
export PORT_SKEW_TARGET   = 20
export PORT_SKEW_MAX      = 70
export PORT_SKEW_STEP     = 10
export PORT_SKEW_BUFFER   = BUFx3_ASAP7_75t_L
# sign-off holds port registers within 5% of the period (37.9 ps) of the mean arrival
export PORT_SKEW_WINDOW   = 30

# leakage recovery: a round may not add to the total negative slack either
export LEAKAGE_TNS_GUARD  = 1
