# CONTROL bit 2 reads back as 0
s/1'b0, erasure_adapt, adapt_enable, cancel_enable/1'b0, 1'b0, adapt_enable, cancel_enable/
