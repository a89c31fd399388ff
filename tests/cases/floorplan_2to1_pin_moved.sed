# Moves res_data[0] to the east end of the north edge of a 2:1 placed DEF, over the tag
# pair of way 1, far from its register
/^ *- res_data\[0\] + NET res_data\[0\] /,/\(PLACED\|FIXED\) (/ s/+ \(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N ;/+ \1 ( 217020 \2 ) N ;/
