# the line-state macro's clock enable without the write buffer, so a write-back alone gets no clock
s/assign state_clock_enable = remap_clock_enable | (|buffer_valid);/assign state_clock_enable = remap_clock_enable;/
