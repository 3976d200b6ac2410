# The update reads the valid flag of the current slot's sample, not of
# the sample whose error it uses
s/(error_valid || control_erasure)/(cln_valid || control_erasure)/
