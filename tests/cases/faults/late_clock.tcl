# Delay the clock of one receive port register by three delay cells, in place
#   ODB=path openroad -exit tests/cases/faults/late_clock.tcl
# At ss each dlygate4sd3_1 adds about a nanosecond, so the register ends up far beyond
# the 0.5 ns that the port budgets allow between it and the mean clock arrival.

set repo [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
read_liberty $repo/build/cell_list/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $repo/build/flow/sram_views/*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)

set register [lindex [get_fanout -from [get_ports rx_valid] -flat -endpoints_only -only_cells] 0]
set load [get_pins [get_full_name $register]/CLK]
for {set stage 0} {$stage < 3} {incr stage} {
  set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $load \
    -buffer_name fault_clock_delay -net_name fault_clock_net]
  set load [get_pins [get_full_name $delay]/A]
}
write_db $::env(ODB)
puts "[get_full_name $register] clocked through three delay cells in $::env(ODB)"
