# 51272 cells of 9851.0 um2 with scan flops, 10 macros of 25153.0 um2
# 52.0% of a 328.104 x 205.200 um core, ratio 1.599
set die_area {0 0 335.016 213.840}
set core_area {3.456 4.320 331.560 209.520}
