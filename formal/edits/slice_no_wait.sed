s/assign hold_next = port_waits | (stage1_valid & stage1\.start & ~advance);/assign hold_next = port_waits;/
