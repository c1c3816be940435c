# Buffers of a placed database by origin, and the repair buffers by the net that takes them
# openroad -exit flow/buffer_report.tcl, with ODB set, REPORT, NETS and BUILD optional

set repo [file dirname [file dirname [file normalize [info script]]]]
set build $repo/build
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
  set build $::env(BUILD)
}
read_liberty $build/cell_list/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $build/flow/sram_views/*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out stdout
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set out [open $::env(REPORT) w]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc origin_of {name} {
  if {[regexp {^_[0-9]+_$} $name]} {
    return synthesis
  }
  if {[regexp {^clk|^delaybuf} $name]} {
    return clock_tree
  }
  regsub {[0-9]+$} $name {} prefix
  return $prefix
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# buffers by origin
set buffers {}
set origin_count [dict create]
set origin_area [dict create]
set cell_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_total [expr {$cell_total + [cell_area $inst]}]
  }
  if {[$master getType] eq "CORE" && [is_buffer $inst]} {
    lappend buffers $inst
    set origin [origin_of [$inst getName]]
    dict incr origin_count $origin
    if {![dict exists $origin_area $origin]} {
      dict set origin_area $origin 0.0
    }
    dict set origin_area $origin [expr {[dict get $origin_area $origin] + [cell_area $inst]}]
  }
}
puts $out "[file tail $::env(ODB)]: [llength $buffers] buffers, standard cell area [format %.0f $cell_total] um2"
puts $out [format "%-20s %7s %10s" origin buffers um2]
foreach origin [lsort [dict keys $origin_count]] {
  puts $out [format "%-20s %7d %10.1f" $origin [dict get $origin_count $origin] [dict get $origin_area $origin]]
}
puts $out "resizer max wire length [format %.0f [expr {[rsz::find_max_wire_length] * 1e6}]] um"

# original driver of each repair buffer
# The walk goes back through buffers of any origin to the first cell or port
# that is not a buffer.
proc root_of {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [input_net $driver]
  }
  return NULL
}

proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# net classes
# The reset class holds the ports, the synchronizers and the nets named
# *rst_n after the scan bypass muxes. The coefficient class holds the FFE and
# DFE shadow and live registers and the trainer's working and committed
# accumulators. The sample class is the FFE delay line that feeds the taps.
proc class_of {net driver} {
  set driver [string map {\\ {}} $driver]
  if {[regexp {rst_n$} [$net getName]]} {
    return reset
  }
  set patterns {
    reset {^u_\w+_reset\.|^sym_rst_n$|^sys_rst_n$}
    scan_en {^scan_en$}
    test_mode {^test_mode$}
    ffe_samples {^u_ffe\.(new_sample|cur_sample|pair_sample)}
    coefficients {^u_ffe\.(shadow|live)\[|^u_dfe\.b_(shadow|live)\[|^u_lms\.g_(ffe|dfe)\[\d+\]\.u_tap\.(working|committed)\[}
  }
  foreach {class pattern} $patterns {
    if {[regexp $pattern $driver]} {
      return $class
    }
  }
  return other
}

# repair buffers
# Global placement's timing-driven repair names its buffers place*, and
# repair_design names its own by the violation it fixed. Port, scan, SRAM input
# and clock buffers are left out.
set repair_buffers {}
foreach inst $buffers {
  if {[origin_of [$inst getName]] in {place wire rebuffer split load_slew max_cap max_length fanout}} {
    lappend repair_buffers $inst
  }
}
set roots [dict create]
set by_class [dict create]
foreach inst $repair_buffers {
  set root [root_of $inst]
  if {$root eq "NULL"} {
    continue
  }
  dict lappend roots [$root getName] $inst
}

# each buffered net: loads past the buffers and the span of driver and loads
proc tree_of {net} {
  set loads 0
  set units [dict create]
  set xs {}
  set ys {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        } else {
          incr loads
          dict incr units [lindex [split [$inst getName] .] 0]
        }
      }
      foreach bterm [$n getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
    }
    set frontier $next
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  dict set units flat 0
  set unit flat
  dict for {name count} $units {
    if {[string match u_* $name] && $count > [dict get $units $unit]} {
      set unit $name
    }
  }
  return [list $loads $span $unit]
}

set rows {}
dict for {root insts} $roots {
  set net [$block findNet $root]
  set driver [driver_name $net]
  lassign [tree_of $net] loads span unit
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [cell_area $inst]}]
  }
  lappend rows [list [class_of $net $driver] $root $driver [llength $insts] $area $loads $span $unit]
}

# table by class
# A net of more than 1000 um between its driver and its farthest loads counts
# as long and one with more than 64 loads as wide. The rest needed buffers
# for the load of their sinks and wire, as slew or capacitance.
set unit_count [dict create]
foreach row $rows {
  lassign $row class root driver count area loads span unit
  if {$class eq "other"} {
    if {$loads > 64} {
      set class other_wide
    } elseif {$span > 1000} {
      set class other_long
    } else {
      set class other_load
    }
  }
  dict incr unit_count "$class $unit" $count
  dict lappend by_class $class [list $root $driver $count $area $loads $span $unit]
}
puts $out ""
puts $out "[llength $repair_buffers] repair buffers on [dict size $roots] nets"
puts $out [format "%-14s %6s %7s %10s %9s %9s  %s" class nets buffers um2 max_loads max_span "most buffered net"]
foreach class {reset scan_en test_mode ffe_samples coefficients other_wide other_long other_load} {
  if {![dict exists $by_class $class]} {
    continue
  }
  set nets [lsort -index 2 -integer -decreasing [dict get $by_class $class]]
  set count 0
  set area 0.0
  set max_loads 0
  set max_span 0.0
  foreach net $nets {
    lassign $net root driver buffer_count buffer_area loads span
    incr count $buffer_count
    set area [expr {$area + $buffer_area}]
    set max_loads [expr {max($max_loads, $loads)}]
    set max_span [expr {max($max_span, $span)}]
  }
  lassign [lindex $nets 0] root driver buffer_count buffer_area loads span
  puts $out [format "%-14s %6d %7d %10.1f %9d %9.0f  %s (%d buffers, %d loads, %.0f um)" \
    $class [llength $nets] $count $area $max_loads $max_span $root $buffer_count $loads $span]
}

# buffers by the unit of the registers that the net loads
puts $out ""
puts $out [format "%-14s %-8s %7s" class unit buffers]
foreach key [lsort [dict keys $unit_count]] {
  puts $out [format "%-14s %-8s %7d" {*}$key [dict get $unit_count $key]]
}
if {$out ne "stdout"} {
  close $out
}

# net list
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set list [open $::env(NETS) w]
  puts $list "class\tnet\tdriver\tbuffers\tum2\tloads\tspan_um\tload_unit"
  dict for {class nets} $by_class {
    foreach net $nets {
      lassign $net root driver count area loads span unit
      puts $list [join [list $class $root $driver $count [format %.1f $area] $loads [format %.0f $span] $unit] \t]
    }
  }
  close $list
}
