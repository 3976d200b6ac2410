# The error sample's valid flag held at 1: release 1.1's rule always
s/error_valid <= cln_valid;/error_valid <= 1'b1;/
