# End of the ECO stage on the routed design: antenna rounds, fill, supplies and
# the database. Sourced by flow/eco.tcl after its detailed route, and by
# flow/eco_resume.tcl from the checkpoint 6_0_eco_routed.odb.

# Antennas of the rerouted nets
# Each round is another detailed route, so the stage stops after a few and
# fails if a violation is left, rather than repeating rounds that gain nothing.
# Three rounds, since the slew buffers left one antenna net after two on dev5.
# Global routing inside repair_antennas routes each net that gets a diode
# again from met2 up, so that its new route has no long met1 run: in clean-8
# three diode rounds on met1 and up left the met1 piece at a scan input at a
# side-area ratio of 543.24 of 400 each time. Detailed routing still reaches
# the pins on met1.
set antenna_rounds 0
set antenna_limit 3
while { [check_antennas] } {
  if { $antenna_rounds == $antenna_limit } {
    check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
    error "ECO: antenna violations remain after $antenna_limit repair rounds"
  }
  set_routing_layers -signal met2-$::env(MAX_ROUTING_LAYER)
  repair_antennas
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route_eco $route_args $unroute_file
  incr antenna_rounds
}
puts "ECO antenna rounds: $antenna_rounds"
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO took [expr { [clock seconds] - $eco_start }] seconds"
