# Surviving mutant: finish held at 1 in the release of a codeword slot,
# so the release is sent from the answer of byte 205 on
s/cwr_release <= finish & packet_valid/cwr_release <= 1'b1 \& packet_valid/
