# fails with: instruction register is not 4 bits
s/\.A\(tdi\)/.A(tms)/
