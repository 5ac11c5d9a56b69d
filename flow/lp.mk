# settings of the low-power revision kyllini_sde_lp where they differ from flow/config.mk, read after it

# each macro's own clock gate, placed at its clock pin in the clock tree stage
export SRAM_CLOCK_GATE    = ICGx4_ASAP7_75t_R
