# The final netlist with supply pins, for the hand-off views
# openroad -exit -no_init flow/write_netlist_pwr.tcl, with ODB and NETLIST_OUT set.
# Every instance is written, the physical-only cells (taps, fill, decap and
# diodes) among them, with each cell's VPWR, VGND, VPB and VNB and each SRAM's
# vccd1 and vssd1 on the block's VDD and VSS, as a chip-level LVS reads it.
# 6_final.v, the flow's own netlist, leaves the physical-only cells and the
# supplies out.
read_db $::env(ODB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
