# 49903 cells of 9515.7 um2 with scan flops, 10 macros of 25153.0 um2
# 52.0% of a 324.864 x 205.200 um core, ratio 1.583
set die_area {0 0 331.776 213.840}
set core_area {3.456 4.320 328.320 209.520}
