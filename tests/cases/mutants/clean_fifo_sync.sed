# Surviving mutant: the first stage of write pointer bit 0 inverted in
# the synchronizer into the read side. Applied to the synchronizer and
# to the FIFO, it gives the synchronizer a parameter that inverts the
# first stage as the second stage reads it, and sets it for bit 0 of
# the write pointer only.
s/^module ecr_sync (/module ecr_sync #(parameter bit INVERT_META = 1'b0) (/
s/q    <= meta;/q    <= meta ^ INVERT_META;/
s/ecr_sync u_wr_to_rd (/ecr_sync #(.INVERT_META(bit_index == 0)) u_wr_to_rd (/
