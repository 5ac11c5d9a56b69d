# 50410 cells of 9553.1 um2 with scan flops, 10 macros of 25153.0 um2
# 52.0% of a 325.296 x 205.200 um core, ratio 1.585
set die_area {0 0 332.208 213.840}
set core_area {3.456 4.320 328.752 209.520}
