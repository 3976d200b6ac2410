# ERASURE_ADAPT has no effect: erased slots never adapt
s/(error_valid || control_erasure)/(error_valid || 1'b0)/
