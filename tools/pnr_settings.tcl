# laypnr's own settings, sourced by every layout stage after the design is read

# Repair closes the ends within reach even where the worst one stays out of
# reach (the guide port paths into tile_control need a register at the port).
set_opt_config -close_reachable 1

# The core has about 2.6 times the cells' area free, so repair may trade more
# area for period than the default allows.
set_opt_config -area_per_period 20
