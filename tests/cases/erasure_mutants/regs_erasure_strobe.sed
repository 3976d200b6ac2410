# ERASURE_ADAPT written without byte 0's strobe
/erasure_adapt <= write_data\[2\];/d
s/^\( *\)if (write_address == ADDR_BULK_DELAY) begin/\1if (write_address == ADDR_CONTROL) erasure_adapt <= write_data[2];\n&/
