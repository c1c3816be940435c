# Floorplan, placement and scan check
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk run RUN_SCRIPT=$PWD/flow/check_floorplan.tcl
# PLACED_ODB and FLOORPLAN_ODB name other databases than the variant's
# 3_place.odb and 2_floorplan.odb. DAMAGE=1 spoils the placed design in memory
# first (a capture macro turned, the reference macro moved onto the snapshot
# macro, a power pin cut, a pin moved west, a chain cut), so the check must fail.

set placed_odb $::env(RESULTS_DIR)/3_place.odb
if { [info exists ::env(PLACED_ODB)] } {
  set placed_odb $::env(PLACED_ODB)
}
set placed_sdc [file rootname $placed_odb].sdc
set floorplan_odb $::env(RESULTS_DIR)/2_floorplan.odb
if { [info exists ::env(FLOORPLAN_ODB)] } {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}

set halo 10.0
set channel 60.0
set capture_master sky130_sram_1kbyte_1rw1r_8x1024_8
set north_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set chain_clocks {0 sym_clk 1 sym_clk 2 sym_clk 3 sym_clk 4 sym_clk 5 sym_clk 6 sym_clk 7 sys_clk}
set sides {
  west {sym_clk sym_rst_n rx_*}
  east {dec_*}
  north {sys_clk sys_rst_n cfg_* scan_* test_mode}
}
set side_layers {west met3 east met3 north met2}

set failures 0
proc check { ok message } {
  if { $ok } {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc microns { value } {
  return [expr {$value / 1000.0}]
}

proc box_microns { box } {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc area_of { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Next sink on a net behind any buffers: returns the list of non-buffer iterms and bterms
proc sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set next [[$inst findITerm X] getNet]
      if { $next ne "NULL" } {
        lappend found {*}[sinks $next]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Settings
check [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met5"}] \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Starting utilization (cells, taps and macros over the core, after the power grid)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {100.0 * [area_of $start_block] / $core_area}]
check [expr {abs($start - 46.0) <= 1.5}] [format "starting utilization %.1f%% (46 +- 1.5)" $start]
odb::dbDatabase_destroy $start_db

# Placed design
foreach corner $::env(CORNERS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $placed_odb
read_sdc $placed_sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if { [info exists ::env(DAMAGE)] && $::env(DAMAGE) } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $capture_master } {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      break
    }
  }
  place_pin -pin_name dec_valid -layer met3 -location {0 700} -pin_size {0.9 0.3} -force_to_die_boundary
  set reference [$block findInst u_reference_ram.u_sram]
  $reference setPlacementStatus PLACED
  $reference setLocation [lindex [[$block findInst u_snapshot_ram.u_sram] getLocation] 0] \
    [lindex [$reference getLocation] 1]
  foreach iterm [[lindex [$block getInsts] 0] getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "POWER" } {
      $iterm disconnect
    }
  }
  set cut [[[$block findBTerm scan_in\[3\]] getNet] getITerms]
  foreach iterm $cut {
    $iterm disconnect
  }
  puts "damaged: $capture_master turned to R0, dec_valid moved west, scan_in\[3\] cut"
}

# Outline
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
set ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
check [expr {abs($ratio - 2.0) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $ratio]
set margin [expr {min($core_lx - $die_lx, $core_ly - $die_ly, $die_ux - $core_ux, $die_uy - $core_uy)}]
check [expr {$margin >= 10.0}] [format "die margin %.2f um (at least 10)" $margin]

# Macros
set south {}
set north {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  if { $master eq $capture_master } {
    lappend south [list $lx $ly $ux $uy [$inst getName]]
    check [expr {[$inst getOrient] eq "MX" && abs($ly - $core_ly) < 0.005}] \
      "[$inst getName] [$inst getOrient] at y $ly (MX, flush south)"
  } elseif { $master in $north_masters } {
    lappend north [list $lx $ly $ux $uy [$inst getName]]
    check [expr {[$inst getOrient] eq "R0" && abs($uy - $core_uy) < 0.005}] \
      "[$inst getName] [$inst getOrient] top at $uy (R0, flush north)"
  } else {
    check 0 "[$inst getName] is an unexpected macro ($master)"
  }
  check [expr {[$inst getPlacementStatus] eq "FIRM"}] "[$inst getName] fixed"
  check [expr {$lx >= $core_lx && $ux <= $core_ux}] "[$inst getName] within the core"
}
check [expr {[llength $south] == 4 && [llength $north] == 2}] \
  "[llength $south] capture macros south, [llength $north] north"

# Band and its edges on the routing grid
# A band-facing edge that enters its global-routing cell (15 met2 pitches from
# the die origin) by 0.8 um routed, and by 2.5 um overflowed.
set gcell [expr {15 * [microns [[$tech findLayer met2] getPitch]]}]
set south_top $core_ly
foreach macro $south {
  set top [lindex $macro 3]
  set south_top [expr {max($south_top, $top)}]
  set into [expr {fmod($top, $gcell)}]
  check [expr {$into < 2.5}] [format "%s top edge %.2f enters its routing cell by %.2f um" \
    [lindex $macro 4] $top $into]
}
set north_bottom $core_uy
foreach macro $north {
  set bottom [lindex $macro 1]
  set north_bottom [expr {min($north_bottom, $bottom)}]
  set into [expr {fmod($gcell - fmod($bottom, $gcell), $gcell)}]
  check [expr {$into < 2.5}] [format "%s bottom edge %.2f enters its routing cell by %.2f um" \
    [lindex $macro 4] $bottom $into]
}
set band [expr {$north_bottom - $south_top}]
check [expr {$band >= 530.0}] [format "macro-free band %.1f um high (at least 530)" $band]

# Channels and their soft blockages
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft [box_microns [$blockage getBBox]]
  }
}
set channels {}
foreach row [list $south $north] {
  set row [lsort -real -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set left [lindex $row [expr {$index - 1}]]
    set right [lindex $row $index]
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    set y0 [expr {max([lindex $left 1], [lindex $right 1])}]
    set y1 [expr {min([lindex $left 3], [lindex $right 3])}]
    set covered 0
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 <= [lindex $left 2] + 0.01 && $bx1 >= [lindex $right 0] - 0.01
          && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01 } {
        set covered 1
      }
    }
    check [expr {$gap >= $channel && $covered}] [format "channel %.1f um between %s and %s, soft blockage %s" \
      $gap [lindex $left 4] [lindex $right 4] [expr {$covered ? "present" : "missing"}]]
    lappend channels [list [lindex $left 2] $y0 [lindex $right 0] $y1]
  }
}

# Keep-outs
set in_halo 0
set in_channel {}
set macros [concat $south $north]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [box_microns [$inst getBBox]] lx ly ux uy
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if { $ux > $mx0 - $halo && $lx < $mx1 + $halo && $uy > $my0 - $halo && $ly < $my1 + $halo } {
      incr in_halo
    }
  }
  foreach box $channels {
    lassign $box cx0 cy0 cx1 cy1
    if { $ux > $cx0 && $lx < $cx1 && $uy > $cy0 && $ly < $cy1 } {
      set master [[$inst getMaster] getName]
      if { ![regexp {__((clk)?buf|inv|clkinv)_[0-9]+$|tapvpwrvgnd|conb_1} $master] } {
        lappend in_channel [$inst getName]
      }
    }
  }
}
check [expr {$in_halo == 0}] "$in_halo cells within $halo um of a macro"
check [expr {[llength $in_channel] == 0}] \
  "[llength $in_channel] logic cells in the channels (buffers and taps only) [lrange $in_channel 0 4]"

# Pins
set pin_failures {}
set north_spans {}
foreach macro $north {
  lappend north_spans [list [expr {[lindex $macro 0] - $halo}] [expr {[lindex $macro 2] + $halo}]]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set side {}
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $candidate
      }
    }
  }
  set bpins [$bterm getBPins]
  if { $side eq {} || [llength $bpins] != 1 } {
    lappend pin_failures "$name (no side or [llength $bpins] pins)"
    continue
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  lassign [box_microns $box] lx ly ux uy
  set layer [[$box getTechLayer] getName]
  set on_side [switch $side {
    west { expr {$lx <= $die_lx + 0.005} }
    east { expr {$ux >= $die_ux - 0.005} }
    north { expr {$uy >= $die_uy - 0.005} }
  }]
  if { !$on_side || $layer ne [dict get $side_layers $side] || [$bpin getPlacementStatus] ne "FIRM" } {
    lappend pin_failures "$name ($side, $layer, [$bpin getPlacementStatus])"
  }
  if { $side eq "north" } {
    foreach span $north_spans {
      if { $ux > [lindex $span 0] && $lx < [lindex $span 1] } {
        lappend pin_failures "$name (above a macro)"
      }
    }
  }
}
check [expr {[llength $pin_failures] == 0}] \
  "$signal_ports pins on their sides and layers, fixed [lrange $pin_failures 0 4]"

# Power grid
set strap_failures {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  set west 0
  set east 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # via stacks leave short pieces on the layers between
      if { [$sbox isVia] || max([$sbox getDX], [$sbox getDY]) < 10000 } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      dict incr layers $layer
      if { $layer eq "met5" } {
        if { [$sbox xMin] <= [[$block getDieArea] xMin] } { incr west }
        if { [$sbox xMax] >= [[$block getDieArea] xMax] } { incr east }
      }
    }
  }
  if { [lsort [dict keys $layers]] ne {met1 met4 met5} || $west == 0 || $west != $east } {
    lappend strap_failures "$net_name layers [lsort [dict keys $layers]], met5 ends $west west $east east"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if { [dict keys $pin_layers] ne {met5} } {
    lappend strap_failures "$net_name pins on [dict keys $pin_layers]"
  }
  puts [format "info  %s: met5 straps reach the west edge %d times, the east %d" $net_name $west $east]
}
check [expr {[llength $strap_failures] == 0}] \
  "grid on met1, met4 and met5, met5 straps and supply pins at the west and east edges $strap_failures"

# Scan flops and chains
set plain {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__s?e?df} $master] } {
    if { [string match sky130_fd_sc_hd__s* $master] } {
      dict set scan_flops [$inst getName] {}
    } else {
      lappend plain [$inst getName]
    }
  } elseif { [regexp {^sky130_fd_sc_hd__(dl|dlx|dlr)} $master] } {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain] flops or latches without scan [lrange $plain 0 4]"

set clock_of [dict create]
foreach {number port} $chain_clocks {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] ne $port } {
        continue
      }
      foreach cell [all_registers -edge_triggered -rise_clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $port
      }
      foreach cell [all_registers -edge_triggered -fall_clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] "$port fall"
      }
    }
  }
}

set enable_sinks {}
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  if { [string match *dbITerm $sink] } {
    dict set enable_sinks [[$sink getInst] getName] 1
  }
}

set seen [dict create]
set chain_failures {}
foreach {number port} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set last {}
  set ended 0
  set clocks {}
  while { !$ended } {
    set next [expr {$net eq "NULL" ? {} : [sinks $net]}]
    set scan_pins {}
    foreach sink $next {
      if { [string match *dbBTerm $sink] } {
        if { [$sink getName] eq "scan_out\[$number\]" } {
          set ended 1
        }
      } elseif { [[$sink getMTerm] getName] eq "SCD" } {
        lappend scan_pins $sink
      }
    }
    if { $ended } {
      break
    }
    if { [llength $scan_pins] != 1 } {
      lappend chain_failures "chain $number breaks after $length flops ([llength $scan_pins] scan inputs)"
      break
    }
    set inst [[lindex $scan_pins 0] getInst]
    set name [$inst getName]
    if { [dict exists $seen $name] } {
      lappend chain_failures "chain $number revisits $name"
      break
    }
    dict set seen $name $number
    dict set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}] 1
    if { ![dict exists $enable_sinks $name] } {
      lappend chain_failures "$name scan enable not on scan_en"
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if { $last ne {} } {
    # a first stage takes D straight from the other clock or from a tie cell
    set driver {}
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver ne {} } {
      set driver_name [$driver getName]
      if { [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ||
          ([dict exists $scan_flops $driver_name] && [dict exists $clock_of $driver_name]
            && [dict get $clock_of $driver_name] ne $port) } {
        lappend chain_failures "chain $number ends on the synchronizer stage [$last getName]"
      }
    }
  }
  if { [dict keys $clocks] ne [list $port] } {
    lappend chain_failures "chain $number clocks [dict keys $clocks], expected $port"
  }
  puts "info  chain $number on $port: $length flops, ending at [expr {$last eq {} ? "-" : [$last getName]}]"
}
set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
check [expr {[llength $chain_failures] == 0 && $unchained == 0}] \
  "8 chains, one clock and edge each, none ending on a synchronizer, $unchained flops left out [lrange $chain_failures 0 4]"

# Supplies: every power and ground pin of every instance on a supply net
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $unsupplied] == 0}] \
  "[llength $unsupplied] supply pins off their supply nets [lrange $unsupplied 0 4]"

# Macros: on the manufacturing grid, inside the die, no two overlapping
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set x [lindex [$inst getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend illegal "[$inst getName] off grid"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend illegal "[$inst getName] outside the die"
  }
  foreach other $macros {
    if { [$other getName] <= [$inst getName] } {
      continue
    }
    set b [$other getBBox]
    if { [$box xMin] < [$b xMax] && [$b xMin] < [$box xMax]
         && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check [expr {[llength $illegal] == 0}] \
  "[llength $macros] macros on the grid, inside the die, apart [lrange $illegal 0 4]"

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "$unplaced instances unplaced"
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "info  placed utilization %.1f%%, %d instances" \
  [expr {100.0 * [area_of $block] / $core_area}] [llength [$block getInsts]]]

if { $failures } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
