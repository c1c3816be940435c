# Post-route repair of a routed variant (ECO_SOURCE) into 6_1_fill of RESULTS_DIR
source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]
set ::eco_dir [file dirname [file normalize [info script]]]

proc report_eco_state { title } {
  puts "== $title"
  foreach corner $::env(CORNERS) {
    puts [format "%s: worst setup slack %.3f, worst hold slack %.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  # The counts crash on a fresh timing graph unless the slack queries run first
  foreach check {slew capacitance fanout} {
    set slack [sta::max_${check}_check_slack]
    puts [format "max %s: %d violations, worst slack %.3g" $check \
      [sta::max_${check}_violation_count] $slack]
  }
}

# Each signal net keyed to its pins, with their cells' masters and places
proc net_pin_places { block } {
  set places [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Each signal net keyed to the instances and ports on it
proc net_instances { block } {
  set nets [dict create]
  dict for {name pins} [net_pin_places $block] {
    dict set nets $name [lsort [lmap pin $pins { lindex $pin 0 }]]
  }
  return $nets
}

# Parasitics after a repair step: the extraction again, since nets whose cells
# were resized or swapped read less load than it gives until it is read again,
# then placement estimates for the nets that the step made or split. A net
# whose cells were only resized or had pins swapped keeps the extraction,
# which models its wire better than an estimate on met1.
proc annotate_repair { block instances_before spefs } {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  set count 0
  dict for {name instances} [net_instances $block] {
    if { [dict exists $instances_before $name]
         && [dict get $instances_before $name] eq $instances } {
      continue
    }
    est::estimate_parasitic_net [sta::find_net $name]
    incr count
  }
  sta::delays_invalid
  puts "ECO: $count new or split nets estimated from placement"
}

proc inst_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Routed design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)/6_final.odb
log_cmd read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow's Liberty copies mark the cells off the list, and repair honours
# set_dont_use as well, so both carry the restricted list here too.
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics
# A corner takes ECO_SPEF_<CORNER> when given (sign-off's own extraction).
# Otherwise the flow's single OpenRCX extraction serves every corner.
set spefs [dict create]
foreach corner $::env(CORNERS) {
  set spef_name ECO_SPEF_[string toupper $corner]
  set spef $::env(ECO_SOURCE)/6_final.spef
  if { [env_var_exists_and_non_empty $spef_name] } {
    set spef $::env($spef_name)
  }
  log_cmd read_spef -corner $corner $spef
  dict set spefs $corner $spef
}
report_eco_state "routed design"

# Routing resources as in the flow
# The flow's global-route settings also cap the iterations of
# repair_timing_helper, which the repair below relies on.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

log_cmd remove_fillers

# Slew at the diodes
# The diodes load their nets after the last repair before routing. Each
# driver of a pin over the slew limit goes one size up, a few passes at most.
# No repeater goes in: on close-2, repair_design's repeaters on the long
# FFE-to-DFE nets cost about 0.3 ns each (runs/eco-3.rst). Flops keep their
# size, since a resized flop moves its clock pin and its leaf is routed again.
proc slew_violators { } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc next_size { master } {
  if { ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master -> family size] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { [regexp "^${family}(\\d+)$" $name -> candidate_size] && $candidate_size > $size
           && $name ni $::env(DONT_USE_CELLS) && ($best eq "" || $candidate_size < $best_size) } {
        set best $name
        set best_size $candidate_size
      }
    }
  }
  return $best
}

proc upsize_slew_drivers { } {
  set block [ord::get_db_block]
  set resized {}
  foreach pin_name [slew_violators] {
    set slash [string last / $pin_name]
    if { $slash < 0 } {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set driver_inst [$driver getInst]
      set name [$driver_inst getName]
      if { ![$driver isOutputSignal] || $name in $resized || [[$driver_inst getMaster] isSequential] } {
        continue
      }
      set bigger [next_size [[$driver_inst getMaster] getName]]
      if { $bigger ne "" && [replace_cell $name $bigger] } {
        lappend resized $name
      }
    }
  }
  return [llength $resized]
}

# A driver already at its largest size, or a flop, gets a buf_8 right after
# it, so that the long net has a strong driver and the driver itself a light
# load. The pass once asked for 0.3 ns of slack at the driver first, which
# left two nets over the limit in clean-8: an o31ai_4 with 0.026 ns, whose
# rise into its 55 um net is itself the slow part of its path, and a nand3b_4
# with 0.2997 ns. Each buffered driver's slack before and after is logged, and
# the setup repair that follows sees the new path.
proc buffer_slew_drivers { } {
  set block [ord::get_db_block]
  set buffered {}
  foreach pin_name [slew_violators] {
    set slash [string last / $pin_name]
    if { $slash < 0 } {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getName] in $buffered } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set driver_inst [$driver getInst]
      if { [string match *clkbuf* [[$driver_inst getMaster] getName]] } {
        continue
      }
      set driver_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
      set driver_pin [sta::find_pin $driver_name]
      if { $driver_pin eq "NULL" } {
        continue
      }
      dict set ::eco_slew_buffered $driver_name [get_property $driver_pin slack_max]
      lassign [$driver_inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net
      lappend buffered [$net getName]
    }
  }
  return [llength $buffered]
}

source [file join $::eco_dir eco_route.tcl]
set route_args [concat -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt $route_args]
set unroute_file $::env(RESULTS_DIR)/6_0_eco_unroute.txt

# One round: repair on the parasitics in spefs, legalize, route the changed
# nets again, then the antenna rounds of the rerouted nets.
proc eco_round { round spefs } {
  global route_args unroute_file
  set block [ord::get_db_block]
  puts "== ECO round $round"
  set masters_before [inst_masters $block]
  set places_before [net_pin_places $block]
  set instances_before [net_instances $block]

  # Repair
  # The session starts with the extraction alone, so a net that repair makes
  # has no parasitics (EST-0027), and the resizer drops the parasitics of nets
  # whose cells it resizes. Each step is therefore followed by annotate_repair,
  # which reads the extraction again and estimates the nets that the step made
  # or split. Setup repair only resizes and swaps pins, since nets made by
  # buffering or cloning are unseen until the step ends, and a removed buffer
  # stops the open incremental route (GRT-0703).
  set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
  log_cmd global_route -start_incremental
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set count [upsize_slew_drivers]
    annotate_repair $block $instances_before $spefs
    puts "ECO slew pass $pass: $count drivers one size up, [sta::max_slew_violation_count] pins left over the limit"
    if { $count == 0 } {
      break
    }
  }
  set ::eco_slew_buffered [dict create]
  set count [buffer_slew_drivers]
  annotate_repair $block $instances_before $spefs
  puts "ECO slew buffers: $count nets with a buf_8 after the driver, [sta::max_slew_violation_count] pins left over the limit"
  dict for {driver_name slack_before} $::eco_slew_buffered {
    puts [format "ECO slew buffer after %s: slack %.3f before, %.3f after (estimate)" $driver_name \
      $slack_before [get_property [sta::find_pin $driver_name] slack_max]]
  }
  foreach pin [lrange [slew_violators] 0 29] {
    puts "ECO slew left: $pin"
  }
  est::set_parasitics_src placement
  set_dont_touch [all_registers -cells]
  repair_timing_helper -setup {*}$setup_moves
  annotate_repair $block $instances_before $spefs
  unset_dont_touch [all_registers -cells]
  # Hold is repaired to 0.08 ns here rather than the flow's 0.05: release 1.0
  # signed off with +0.068 ns at ff, which later releases keep as a floor, and
  # with 0.05 the gated RTL's first routed run (dev1) ended at +0.056.
  set ::env(HOLD_SLACK_MARGIN) 0.08
  repair_timing_helper -hold
  annotate_repair $block $instances_before $spefs
  report_eco_state "round $round: after repair, new nets estimated"

  # Legalize the new and resized cells only
  set masters_after [inst_masters $block]
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] } {
      incr added
    } elseif { [dict get $masters_before $name] ne [dict get $masters_after $name] } {
      incr resized
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed [expr { [dict size $masters_before] + $added - [dict size $masters_after] }]
  puts "ECO cells: $added added, $resized resized, $removed removed"

  source [file join $::eco_dir tie_padding.tcl]
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Net names that equal an instance name
  # insert_buffer names a buffer and its net from one counter, and sign-off's
  # extraction lost nets whose name was also an instance's, so such a net takes
  # a suffix before it is routed.
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] ne "NULL" } {
      $net rename ${name}_net
      puts "ECO: net $name renamed ${name}_net"
    }
  }

  # Wires of nets whose pins changed or moved, and of nets that stopped an
  # earlier run of this stage
  set unroute {}
  if { [file exists $unroute_file] } {
    set stream [open $unroute_file]
    set unroute [split [string trim [read $stream]] "\n"]
    close $stream
  }
  set places_after [net_pin_places $block]
  set rerouted 0
  dict for {name pins} $places_after {
    if { [dict exists $places_before $name] && [dict get $places_before $name] eq $pins
         && $name ni $unroute } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO nets: $rerouted routed nets unrouted for rerouting"
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt


  route_eco $route_args $unroute_file
  source [file join $::eco_dir eco_antenna.tcl]
}

# In-session extraction of the routed result
# The repair of a round sees the nets that it makes or reroutes only as
# placement estimates. In clean-9 one round ended at +0.009 ns at its
# estimate and -0.012 on sign-off's extraction (the new buf_8 after an
# o31ai_4), and a net that the antenna round rerouted from met2 up, with a
# third diode, ended 0.0066 ns over the slew limit. So the routed result is
# extracted with the kit's OpenRCX rules for each corner (max at the slow
# corner, min at the fast one), and a second round repairs on that. The
# extraction reads a copy of the database in a process of its own, since
# extract_parasitics drops the router's patches from the database that it
# reads: on clean-10b, with the extraction in the session, the sign-off
# command found 766 met3 minimum-area violations.
proc extract_corners { round } {
  set odb $::env(RESULTS_DIR)/6_0_eco_round$round.odb
  log_cmd write_db $odb
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set spefs [dict create]
  foreach corner $::env(CORNERS) {
    set rules [dict get {slow max fast min} $corner]
    set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    set log $::env(LOG_DIR)/6_0_eco_extract_round${round}_$corner.log
    set ::env(ECO_EXTRACT_ODB) $odb
    set ::env(ECO_EXTRACT_RULES) $rules_dir/rules.openrcx.sky130A.$rules.calibre
    set ::env(ECO_EXTRACT_SPEF) $spef
    file delete $spef
    if { [catch { exec openroad -exit -no_init -no_splash \
                    [file join $::eco_dir eco_extract.tcl] >& $log } message]
         || ![file exists $spef] } {
      error "ECO: extraction at $corner failed, see $log: $message"
    }
    dict set spefs $corner $spef
  }
  file delete $odb
  dict for {corner spef} $spefs {
    log_cmd read_spef -corner $corner $spef
  }
  return $spefs
}

proc eco_misses { } {
  set misses 0
  foreach corner $::env(CORNERS) {
    if { [sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0 } {
      incr misses
    }
  }
  foreach check {slew capacitance} {
    sta::max_${check}_check_slack
    incr misses [sta::max_${check}_violation_count]
  }
  incr misses [llength $::eco_antenna_left]
  return $misses
}

# Rounds
# The repair targets a little setup slack beyond zero, since the rerouted
# nets move between the estimate and the extraction.
set ::env(SETUP_SLACK_MARGIN) 0.02
set eco_round_limit 2
set round 1
while { 1 } {
  eco_round $round $spefs
  set spefs [extract_corners $round]
  report_eco_state "round $round: routed, in-session extraction"
  set misses [eco_misses]
  if { $misses == 0 } {
    break
  }
  if { $round == $eco_round_limit } {
    utl::warn FLW 944 "ECO: $misses misses left after $round rounds at the in-session extraction; sign-off judges them."
    break
  }
  incr round
}
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Antenna pins left, for make eco
if { [llength $::eco_antenna_left] > 0 } {
  set stream [open $::env(RESULTS_DIR)/6_eco_antenna_left.txt w]
  puts $stream [join $::eco_antenna_left "\n"]
  close $stream
}
puts "ECO took [expr { [clock seconds] - $eco_start }] seconds"
