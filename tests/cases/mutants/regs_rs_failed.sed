# Surviving mutant: bit 22 of the RS_FAILED counter held at 0
s/count_rs_failed <= count_rs_failed + 1'b1;/count_rs_failed <= (count_rs_failed + 1'b1) \& ~32'h0040_0000;/
