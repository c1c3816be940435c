# Zero-wire setup timing of a trial netlist at the slow corner, for choosing synthesis settings
# openroad -exit flow/trial_timing.tcl, with NETLIST, VIEWS (the flow's SRAM views) and MARGIN set

set repo [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS)/*.lef] {
  read_lef $lef
}
read_liberty $repo/build/cell_list/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/*.lib] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design bluetail_eq

# Functional mode; the reset tree is left to the placed flow, so its paths are not timed here
set ::env(SIGNOFF_MODE) func
read_sdc $repo/flow/constraints/bluetail_eq.sdc
set_false_path -to [get_pins -hierarchical */RESET_B]
set_false_path -to [get_pins -hierarchical */SET_B]
set_false_path -from [get_ports {sym_rst_n sys_rst_n}]
source $repo/build/cell_list/dont_use.tcl
source $platform/setRC.tcl

repair_design
puts "after repair_design"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

repair_timing -setup -setup_margin $::env(MARGIN) -skip_pin_swap
puts "after repair_timing"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -digits 3 -group_path_count 3 -format end
