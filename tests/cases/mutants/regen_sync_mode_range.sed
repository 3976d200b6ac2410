# Surviving mutant: bit 2 of sym held at 1 in the lower bound of the
# mode range of the field sync
s/(sym >= 10'd704)/({sym[9:3], 1'b1, sym[1:0]} >= 10'd704)/
