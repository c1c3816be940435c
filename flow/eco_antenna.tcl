# Antenna rounds of the ECO stage, sourced by each of its rounds in flow/eco.tcl
# after the detailed route, with route_args and unroute_file set.

# Antennas of the rerouted nets
# Each round is another detailed route, so the stage stops after a few and
# fails if a violation is left, rather than repeating rounds that gain nothing.
# Three rounds, since the slew buffers left one antenna net after two on dev5.
# Global routing inside repair_antennas routes each net that gets a diode
# again from met2 up, so that its new route has no long met1 run: in clean-8
# three diode rounds on met1 and up left the met1 piece at a scan input at a
# side-area ratio of 543.24 of 400 each time. Detailed routing still reaches
# the pins on met1. The repair keeps the 30% margin of the global-route stage:
# without it, in clean-22 each round gave net16101 one diode, and after three
# its met4 piece still stood at a side-area ratio of 14,181 against 12,015.
set antenna_rounds 0
set antenna_limit 3
while { [check_antennas] } {
  if { $antenna_rounds == $antenna_limit } {
    check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
    error "ECO: antenna violations remain after $antenna_limit repair rounds"
  }
  set_routing_layers -signal met2-$::env(MAX_ROUTING_LAYER)
  repair_antennas -ratio_margin 30
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route_eco $route_args $unroute_file
  incr antenna_rounds
}
puts "ECO antenna rounds: $antenna_rounds"
