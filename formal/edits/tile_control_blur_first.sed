s/end else if (splat_done && merge_pointer == 1'(i)) begin/end else if (splat_done \&\& merge_pointer == 1'(i) \&\& !(i == 1 \&\& admit \&\& blur_pointer == 1'(i))) begin/
