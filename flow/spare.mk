# settings of revision B, the spare cells in the release 1.3 layout

# largest column and row of a region that one group serves (um)
export SPARE_PITCH        = 36
# a south group this close to a pclk scan register also carries pclk flops (um)
export SPARE_PCLK_REACH   = 25
export SPARE_TIE_CELL     = TIELOx1_ASAP7_75t_R
# a chain successor on a gated clock leaf counts as this much farther (um)
export SPARE_GATED_PENALTY = 30

# settings of revision B1, the metal-only ECO on revision B

# a new net with one load farther than this from its driver goes on through spare buffers (um)
export METAL_BUFFER_REACH = 70
