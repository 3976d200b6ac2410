# ERASURE_ADAPT written from bit 3 of the write data
s/erasure_adapt <= write_data\[2\];/erasure_adapt <= write_data[3];/
