# Cuts the hand-off Liberty short in the middle of its cell, from the pin res_ready on
/^    pin("res_ready") {$/,$d
