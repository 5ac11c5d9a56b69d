# laypnr's own settings, sourced by every layout stage after the design is read

# Repair closes the ends within reach even where the worst one stays out of
# reach (the guide port paths into tile_control need a register at the port).
set_opt_config -close_reachable 1
