# Antenna rounds of the ECO stage, sourced by each of its rounds in flow/eco.tcl
# after the detailed route, with route_args and unroute_file set.

# Violating pins of a check
proc antenna_violations { report } {
  check_antennas -report_file $report
  set pins {}
  set pin ""
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*Net:} $line] } {
      set pin ""
    } elseif { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { $pin ne "" && [string match {*(VIOLATED)*} $line] } {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Antenna buffers
# A diode raises only the side-area ratio that its piece may have, and the
# layers' diffusion tables end at 22.5 um2 (11,600 on met5), so a long piece
# on a single small gate can stay over the limit however many diodes it gets.
# A pin that still violates after a diode round therefore gets a buf_8 beside
# it: the long piece then ends on the buffer's gate of 0.7425 um2, about six
# times a small input's, and the pin's own net is a short one. The edit is
# done like an ECO round's, with the wires of the changed nets destroyed after
# legalization, and routed before any other repair: with repair_antennas run
# between the edit and the route, both buffered nets of a run came out open.
proc buffer_antenna_pins { pins } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters_before [inst_masters $block]
  log_cmd global_route -start_incremental
  set changed {}
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $slash < 0 || $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      puts "ECO antenna buffer: $pin_name left to diodes"
      continue
    }
    set net_name [[$iterm getNet] getName]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [sta::find_pin $pin_name] -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_antenna_buffer -net_name eco_antenna_net
    lappend changed $net_name
    puts "ECO antenna buffer: $pin_name on $net_name"
  }

  # Legalize the buffers only
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $masters_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join $::eco_dir tie_padding.tcl]
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net_name $changed {
    set wire [[$block findNet $net_name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental
  return [llength $changed]
}

# Antennas of the rerouted nets
# Each round is another detailed route, so the stage stops after a few. Global
# routing inside repair_antennas routes each net that gets a diode again from
# met2 up, so that its new route has no long met1 run, and detailed routing
# still reaches the pins on met1. The repair has no ratio margin here, unlike
# the global-route stage's 30%: on a routed design that margin takes in some
# 80 nets near the limit for a few real violations, and their new routes gave
# four to six new violations in every round. A round buffers the pins that
# violate again after a diode round, or else gives diodes to every violation.
# Violations left after the last round are listed in the report and in
# 6_eco_antenna_left.txt, and the stage still writes its database, so that the
# sign-off run shows them with everything else, and make eco then fails.
set antenna_report $::env(REPORTS_DIR)/6_eco_antennas.log
set antenna_rounds 0
set antenna_limit 4
set diode_pins {}
while { 1 } {
  set violations [antenna_violations $antenna_report]
  if { [llength $violations] == 0 } {
    break
  }
  if { $antenna_rounds == $antenna_limit } {
    utl::warn FLW 945 "ECO: [llength $violations] antenna pins violate after $antenna_limit repair rounds, see $antenna_report"
    break
  }
  incr antenna_rounds
  set stuck {}
  foreach pin $violations {
    if { $pin in $diode_pins } {
      lappend stuck $pin
    }
  }
  if { [llength $stuck] > 0 } {
    puts "ECO antenna round $antenna_rounds: [buffer_antenna_pins $stuck] pins buffered"
  } else {
    puts "ECO antenna round $antenna_rounds: diodes for [llength $violations] pins"
    set_routing_layers -signal met2-$::env(MAX_ROUTING_LAYER)
    repair_antennas
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set diode_pins $violations
  }
  route_eco $route_args $unroute_file
}
set ::eco_antenna_left $violations
puts "ECO antenna rounds: $antenna_rounds, [llength $violations] pins left"
