# ERASURE_ADAPT resets to 1
s/erasure_adapt     <= 1'b0;/erasure_adapt     <= 1'b1;/
