# Deliberately bad input for scripts/xprop.sh: bin_ready resets to an unknown value
s/      bin_ready <= 1'b0;/      bin_ready <= 1'bx;/
