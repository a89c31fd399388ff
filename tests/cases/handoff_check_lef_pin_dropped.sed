# Drops the pin hdr_valid from the hand-off LEF
/^  PIN hdr_valid$/,/^  END hdr_valid$/d
