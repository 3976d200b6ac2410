# Surviving mutant: bit 1 of the captured soft symbol inverted
s/in_soft     <= rx_soft;/in_soft     <= rx_soft ^ 8'h02;/
