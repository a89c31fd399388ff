# Moves hdr_valid from the south edge to the middle of the west edge of a placed DEF
/^ *- hdr_valid + NET hdr_valid /,/PLACED/ s/+ PLACED ( [0-9]* [0-9]* ) N ;/+ PLACED ( 42 45090 ) E ;/
