# Surviving mutant: bit 0 of the debt increment held at 1, so the debt
# goes 1, 3, 5 instead of 1, 2, 3
s/debt <= debt + 4'd1;/debt <= (debt + 4'd1) | 4'd1;/
