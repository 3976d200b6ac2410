# ============================================================
# relock_retime_always.sed  Bad case: every relock re-times
# ============================================================
# The relock comparison never finds the timing unchanged, so every
# field lock after the first load re-times the regenerator.
s/^\( *assign compare_match = \)compare_place$/\11'b0 \&\& compare_place/
