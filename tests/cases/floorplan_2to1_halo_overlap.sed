# Moves the context macro u_ctx_w1_b0 of the 2:1 floorplan 1 um east, from x 38.880 um to
# 39.880 um, so that its halo overlaps that of u_ctx_w0_b1 across the back gap of 2.018 um
/^ *- u_ctx_store\.u_ctx_w1_b0\.u_macro fakeram_256x64 / s/+ FIXED ( 38880 \([0-9]*\) )/+ FIXED ( 39880 \1 )/
