# Well taps
# Rows within 10 um of a macro are cut, which keeps cells off the macro edges
# and leaves no row too short for a tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 10 -halo_width_y 10
