# settings of the compact derivative kyllini_sde_compact where they differ from flow/config.mk, read after it

# floorplan: outline at 65% starting utilization counting macros, 1.6 to 1 (flow/compact_outline.tcl)
export CORE_UTILIZATION   = 65
export OUTLINE_TCL        = flow/compact_outline.tcl
# the SRAM stacks take 176 um of the 183.6 um core, so the south band holds the south pins' registers only
export FP_SOUTH_BAND_MIN  = 5.0

# floorplan: pins keep release 1.3's edges, layers and order, their places scaled from its outline
export PIN_REFERENCE_OUTLINE = flow/outline.tcl
