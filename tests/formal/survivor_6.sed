# mutant 6: bit 2 of buffer_valid stuck at 1 in the line-state macro's clock enable
s/assign state_clock_enable = remap_clock_enable | (|buffer_valid);/assign state_clock_enable = remap_clock_enable | (|{buffer_valid[5:3], 1'b1, buffer_valid[1:0]});/
