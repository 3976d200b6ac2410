# Surviving mutant: the first stage of write pointer bit 0 inverted in
# the synchronizer into the read side, as the second stage reads it
s/wr_gray_sync <= wr_gray_meta;/wr_gray_sync <= wr_gray_meta ^ 1'b1;/
