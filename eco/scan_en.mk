# settings of the release 1.3 ECO: hold repair of the scan_en paths in shift (tools/eco2.mk)

# hold slack (ps) that every scan_en endpoint is to reach at FF, judged on the start layout in sign-off's timer
export ECO2_TARGET = 8
# ps that a chosen delay cell gives beyond a branch's shortfall: for the new cell's wire, and for the sharper slew
# that the buffer heading the branch then gets, which takes back part of the cell's delay
export ECO2_MARGIN = 8
# RVT delay cells and their rising delay at FF (ps), driven by a BUFx2 with a 15 ps input slew into a BUFx16f input
# (1.9 fF) with no wire, as OpenSTA times the kit's FF Liberty (asap7sc7p5t_INVBUF_RVT_FF_nldm_220122)
export ECO2_DELAY_CELLS = HB1xp67_ASAP7_75t_R:18.2 HB2xp67_ASAP7_75t_R:25.8 HB3xp67_ASAP7_75t_R:34.1 \
	HB4xp67_ASAP7_75t_R:43.3
# how much worse (ps) worst setup at SS or worst hold at FF or SS of func may read after the ECO in sign-off's timer
export ECO2_FUNC_TOLERANCE = 0
