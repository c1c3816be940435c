# bluetail_eq constraints, mode from SIGNOFF_MODE (func, shift; the flow runs with it unset)

set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "bluetail_eq.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set sym_period 50.0
  set sys_period 50.0
} else {
  set sym_period 12.5
  set sys_period 20.0
}
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays and checks get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_check [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_*]

# Electrical
# Every pin is held to 0.5 ns. The SRAMs' address and mask pins carry a 0.04 ns limit that
# ends their characterized range and that no buffer meets, so the flow reads views without it
# and those pins take this limit, which is also the SRAM views' default.
set_max_transition 0.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Test controls
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair and the
# reset bypass is timed. Sign-off holds them per mode.
if {$mode eq "func"} {
  # functional mode: no shift, reset synchronizers and SRAMs in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # shift mode: chains shifting, resets straight from the pins, SRAMs deselected
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival sym_clk]
set sys_outside [at_mean_arrival sys_clk]

# Symbol interface (sym_clk, west)
set rx_inputs [get_ports {rx_valid rx_sample0[*] rx_sample1[*]}]
set dec_outputs [get_ports {dec_valid dec_soft[*] dec_level[*] dec_flags[*]}]
set_input_delay {*}$sym_outside -max 5.0 $rx_inputs
set_input_delay {*}$sym_outside -min 0.0 $rx_inputs
set_output_delay {*}$sym_outside -max 4.4 $dec_outputs
set_output_delay {*}$sym_outside -min 0.0 $dec_outputs

# Packet link (sys_clk, north)
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$sys_outside -max 10.0 $cfg_inputs
set_input_delay {*}$sys_outside -min 0.0 $cfg_inputs
set_output_delay {*}$sys_outside -max 10.0 $cfg_outputs
set_output_delay {*}$sys_outside -min 0.0 $cfg_outputs

# Scan ports (chains 0 to 6 on sym_clk, chain 7 on sys_clk)
# The shift budget is 20 ns of the 50 ns period. The other modes keep the same 40 % share
# of their own periods, since 20 ns would exceed the functional period.
set sym_scan_budget [expr {0.4 * $sym_period}]
set sys_scan_budget [expr {0.4 * $sys_period}]
set sym_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sym_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sym_outside -max $sym_scan_budget $sym_scan_in
set_input_delay {*}$sym_outside -min 0.0 $sym_scan_in
set_input_delay {*}$sys_outside -max $sys_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$sys_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sym_outside -max $sym_scan_budget $sym_scan_out
set_output_delay {*}$sym_outside -min 0.0 $sym_scan_out
set_output_delay {*}$sys_outside -max $sys_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$sys_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both reset pins are asynchronous. Each is bounded from the pin to the reset synchronizers
# (and in test mode to every register) and has no hold or removal check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {sym_rst_n sys_rst_n}]
# asynchronous reset pins: assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {sym_rst_n sys_rst_n}]

# Clock crossings in the link
# The clocks are asynchronous. Every crossing ends on a synchronizer's first stage (the
# toggles and the live level with its echo) or starts at a held word that is stable while its
# toggle crosses. Each is bounded to one symbol period and has no hold check.
set sym_first_stages [get_cells {u_link.u_req_sync.meta* u_link.u_report_ack_sync.meta* u_link.u_live_sync.meta*}]
set sys_first_stages [get_cells {u_link.u_ack_sync.meta* u_link.u_report_sync.meta* u_link.u_live_echo_sync.meta*}]

# Synthesis names a held word after the register or after the link output that it drives,
# whichever it keeps for the net, so both names are looked for and the set must not be empty.
proc held_words {patterns} {
  set found [get_cells -quiet $patterns]
  if {[llength $found] == 0} {
    error "bluetail_eq.sdc: no held words match $patterns"
  }
  return $found
}
set sys_held [held_words {u_link.hold_write* u_link.hold_addr* u_link.hold_data*
  u_link.req_write* u_link.req_addr* u_link.req_data*}]
set sym_held [held_words {u_link.hold_rdata* u_link.hold_report0* u_link.hold_report1*}]

# request toggle, report acknowledge and live level into sym_clk synchronizers
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks sys_clk] -to $sym_first_stages
# asynchronous crossing: no hold relation between the clocks
set_false_path -hold -from [get_clocks sys_clk] -to $sym_first_stages

# acknowledge and report toggles and the live echo into sys_clk synchronizers
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks sym_clk] -to $sys_first_stages
# asynchronous crossing: no hold relation between the clocks
set_false_path -hold -from [get_clocks sym_clk] -to $sys_first_stages

# request words, held while the request toggle crosses
set_max_delay 12.5 -ignore_clock_latency -from $sys_held -to [get_clocks sym_clk]
# asynchronous crossing: no hold relation between the clocks
set_false_path -hold -from $sys_held -to [get_clocks sym_clk]

# read data and rate report words, held while their toggles cross
set_max_delay 12.5 -ignore_clock_latency -from $sym_held -to [get_clocks sys_clk]
# asynchronous crossing: no hold relation between the clocks
set_false_path -hold -from $sym_held -to [get_clocks sys_clk]
