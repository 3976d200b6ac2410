# Surviving mutant: bit 1 of a lane's increment inverted on its
# readback outputs, so a read taken while the canceller adapts returns
# the coefficient updated by the wrong step
s/    assign readback_increment = increment & {6{readback_i || readback_q}};/    assign readback_increment = (increment ^ 6'sb000010) \& {6{readback_i || readback_q}};/
