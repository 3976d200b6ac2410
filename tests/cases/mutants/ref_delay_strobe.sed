# Surviving mutant: ref_strobe inverted, so it is asserted in every
# slot phase but 2
s/assign ref_strobe = (slot_phase == 3'd2);/assign ref_strobe = !(slot_phase == 3'd2);/
