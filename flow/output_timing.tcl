# Decision outputs' clock-to-pin delay and output slack at one corner
# openroad -exit flow/output_timing.tcl, with ODB, CORNER (ss_100C_1v60 or ff_n40C_1v95),
# SPEF (optional) and REPORT set
#
# The clock-to-pin delay is counted from the clock arrival that the output
# delays count from, so it is what the 4.4 ns output budget leaves to the chip.
# Late arrivals are read at setup, early arrivals at hold.

set repo [file dirname [file dirname [file normalize [info script]]]]
foreach name {ODB CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "output_timing: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  error "output_timing: unknown corner $corner"
}

source $repo/flow/read_corner.tcl
read_corner_design $repo $corner $::env(ODB) output_timing

set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set parasitics [read_corner_parasitics $spef output_timing]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $repo/flow/constraints/bluetail_eq.sdc
set_propagated_clock [all_clocks]

# Reference register
# The output delays count from the clock pin that the constraints took as the
# mean arrival of sym_clk, so the clock-to-pin delay is given from there too.
set references [array names ::clock_arrival::chosen sym_clk,*]
if {[llength $references] != 1} {
  error "output_timing: expected one reference pin for sym_clk, found [llength $references]"
}
set reference [get_pins [lindex [split [lindex $references 0] ,] 1]]
set reference_late [get_property $reference arrival_max_rise]
set reference_early [get_property $reference arrival_min_rise]

# Arrival at the port and slack of the worst path of one kind to it
proc port_path { port delay } {
  set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  if {[llength $ends] != 1} {
    error "output_timing: no $delay path to [get_full_name $port]"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set arrival [get_property [lindex $points end] arrival]
  set start [get_full_name [get_property $end startpoint]]
  return [list $arrival [get_property $end slack] $start]
}

set ports [get_ports {dec_valid dec_soft[*] dec_level[*] dec_flags[*]}]
if {[llength $ports] == 0} {
  error "output_timing: no decision output ports"
}

set out [open $::env(REPORT) w]
puts $out "# decision outputs at $corner, $parasitics, func constraints"
puts $out "# database [file normalize $::env(ODB)]"
puts $out [format "# clock to pin from [get_full_name $reference], late %.3f ns, early %.3f ns" $reference_late $reference_early]
puts $out [format "%-16s %9s %9s %9s %9s  %s" port late_ns setup_ns early_ns hold_ns "register (late)"]
set lates {}
set earlies {}
set setups {}
set holds {}
foreach port $ports {
  lassign [port_path $port max] late setup start
  lassign [port_path $port min] early hold
  set late [expr {$late - $reference_late}]
  set early [expr {$early - $reference_early}]
  lappend lates $late
  lappend earlies $early
  lappend setups $setup
  lappend holds $hold
  puts $out [format "%-16s %9.3f %9.3f %9.3f %9.3f  %s" [get_full_name $port] $late $setup $early $hold $start]
}
set summary [format "summary %s: %d ports, clock to pin late %.3f to %.3f ns, early %.3f to %.3f ns, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner [llength $ports] \
  [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
  [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies] \
  [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
puts $out $summary
close $out
puts $summary
