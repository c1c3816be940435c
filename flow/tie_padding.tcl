# Before each legalization: tie cell padding and supplies of new cells
# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2, so every
# legalization keeps a site free on both sides of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers that repair adds after the grid is built are on no supply net until
# the grid's connection rules are applied again.
global_connect
