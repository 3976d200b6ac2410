# Bad input for the mode range proof: the range starts at 705, so
# symbol 704 of the field sync takes the PN63 level instead of the
# first mode bit
s/(sym >= 10'd704)/(sym >= 10'd705)/
