# Moves the control store of a 2:1 placed DEF up against the north edge of the core
# (y 115.830 um), so that its upper halo leaves the core
/^ *- u_pcore\.u_cstore\.u_macro fakeram_256x64 / s/+ \(PLACED\|FIXED\|FIRM\) ( \([0-9]*\) [0-9]* )/+ \1 ( \2 73830 )/
