# expect: kit
# Read after flow/platform.rules. The kit has no sg13g2_buf_32.
clock_buffer sg13g2_buf_32 "A trunk buffer that the kit does not have"
