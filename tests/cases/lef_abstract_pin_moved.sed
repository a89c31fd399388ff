# Moves hdr_valid one M5 track (48 nm) east along the south edge of the hand-off LEF
/^  PIN hdr_valid$/,/^  END hdr_valid$/ s/RECT  256\.032 0 256\.056 0\.084 ;/RECT  256.08 0 256.104 0.084 ;/
