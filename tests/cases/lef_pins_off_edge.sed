# Lifts the pin shape of hdr_valid 1 um off the south edge of a LEF abstract
/^ *PIN hdr_valid *$/,/^ *END hdr_valid *$/ s/RECT \+\([0-9.]*\) 0 \([0-9.]*\) [0-9.]* ;/RECT  \1 1 \2 1.084 ;/
