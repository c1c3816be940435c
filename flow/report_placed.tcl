# Placed timing at ss_100C_1v60 in func: worst setup slack by unit and the two DFE loop paths
# openroad -exit flow/report_placed.tcl, with ODB set to a placed database and REPORT to the output file

set repo [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/sky130hd

read_liberty $repo/build/cell_list/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $repo/build/flow/sram_views/*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)

set ::env(SIGNOFF_MODE) func
read_sdc $repo/flow/constraints/bluetail_eq.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT) w]
puts $out "Placed timing of [file tail $::env(ODB)], func mode, ss_100C_1v60, 5% derates, 0.33 ns setup uncertainty, ideal clocks"
puts $out ""
puts $out [format "%-8s %10s %12s %9s" unit "worst (ns)" "total (ns)" failing]

# endpoints by unit
set units {u_ffe u_dfe u_lms u_corr u_snr u_ctrl u_link}
foreach unit $units {
  set worst($unit) 1e9
  set total($unit) 0.0
  set failing($unit) 0
}
foreach pin [all_registers -data_pins] {
  set unit [lindex [split [get_full_name $pin] .] 0]
  if {$unit ni $units} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    continue
  }
  if {$slack < $worst($unit)} {
    set worst($unit) $slack
  }
  if {$slack < 0} {
    set total($unit) [expr {$total($unit) + $slack}]
    incr failing($unit)
  }
}
foreach unit $units {
  puts $out [format "%-8s %10.3f %12.2f %9d" $unit $worst($unit) $total($unit) $failing($unit)]
}
puts $out ""

# the two loops of the DFE, and the worst endpoints
close $out
set report $::env(REPORT)
set out [open $report a]
puts $out "DFE stage 6: tap-2 term and first-tap candidates into the candidate registers"
close $out
report_checks -path_delay max -to [get_cells {u_dfe.cand_q*}] -format end -group_path_count 1 -digits 3 >> $report
set out [open $report a]
puts $out "DFE stage 7: decision select into the decision register"
close $out
report_checks -path_delay max -to [get_cells {u_dfe.fb_sel*}] -format end -group_path_count 1 -digits 3 >> $report
set out [open $report a]
puts $out "Worst endpoints"
close $out
report_checks -path_delay max -path_group sym_clk -format end -group_path_count 30 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay max -through [get_cells {u_snr.*}] -to [get_cells {u_snr.*}] -digits 3 >> $report
report_checks -path_delay max -to [get_cells {u_dfe.cand_q*}] -digits 3 >> $report
report_checks -path_delay max -to [get_cells {u_dfe.fb_sel*}] -digits 3 >> $report
