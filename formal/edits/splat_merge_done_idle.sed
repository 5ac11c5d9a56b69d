s/splat_done <= done_total != 3'd0;/splat_done <= done_total == 3'd0;/
