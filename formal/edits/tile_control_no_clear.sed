s/assign splat_buffer_free = !clearing && /assign splat_buffer_free = /
