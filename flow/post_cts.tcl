# Port buffers
# Each clock port gets a large clock buffer right inside its pin, so that the
# port sees one short net and the wire to the tree's root buffer has a strong
# driver. The tree builder skips a clock net that already has a buffer, so the
# port buffer goes in after the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer sky130_fd_sc_hd__clkbuf_16
set inset 15.0
foreach port {sym_clk sys_clk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set side_x [expr {$x <= [$core xMin] / double($dbu) ? $inset : ($x >= [$core xMax] / double($dbu) ? -$inset : 0)}]
  set side_y [expr {$y <= [$core yMin] / double($dbu) ? $inset : ($y >= [$core yMax] / double($dbu) ? -$inset : 0)}]
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -location [list [expr {$x + $side_x}] [expr {$y + $side_y}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}

# SRAM clock pins onto the register tree
# Each macro's clock pin gets a buffer of its own beside the pin, driven from
# the same tree net as the leaf buffer that clocks most of the macro's read
# registers, so the macro is clocked with the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set sram [$block findInst $inst_name]

  set leaf_count [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { ![string match dout0* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if { $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
        dict incr leaf_count [[$clock_pin getNet] getName]
      }
    }
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]]

  set leaf_driver NULL
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent NULL
  if { $leaf_driver ne "NULL" && [string match *clkbuf* [[$leaf_driver getMaster] getName]] } {
    set parent [[$leaf_driver findITerm A] getNet]
  }

  set clock_pin [$sram findITerm $pin_name]
  if { $parent eq "NULL" } {
    $clock_pin connect $leaf
    utl::warn FLW 921 "$inst_name $pin_name joined leaf net [$leaf getName] directly."
    continue
  }
  set name "[string map {. _} $inst_name]_$pin_name"
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  lassign [$clock_pin getAvgXY] found x y
  set box [$sram getBBox]
  set standoff [expr {12 * $dbu}]
  set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $standoff : [$box yMin] - $standoff}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 922 "$inst_name $pin_name on [$parent getName], beside leaf [$leaf getName] of [$leaf_driver getName]."
}
global_connect

# Registers on branch nets
# The tree builder can leave a register on a branch net above the leaves
# (u_ctrl.rollback_busy in close-2, 201 ps of clock slew at tt). Each such
# register moves to the nearest leaf buffer on that net, so that every
# register is clocked from a leaf. The builder names its leaf nets
# clknet_*leaf* and its branch nets clknet_<level>_*.
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match clknet_* $name] || [string match *leaf* $name] } {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match *clkbuf* [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "CLK" || ![string match *df* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest {}
    foreach buffer $buffers {
      set leaf [[$buffer findITerm X] getNet]
      if { $leaf eq "NULL" || ![string match *leaf* [$leaf getName]] } {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if { $nearest eq {} || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $leaf]
      }
    }
    if { $nearest eq {} } {
      utl::warn FLW 924 "[$inst getName] stays on branch net [$net getName], which drives no leaf."
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
    incr moved
  }
}
utl::info FLW 923 "Moved $moved registers from branch nets onto leaf nets."

# Timing repair against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only name once the tree exists. They are read again
# here, and the tree step's own repair is skipped.
set ::clock_tree_built 1
source $::env(BLUETAIL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# The port budgets move with the mean arrival, so the constraints are read once more.
source $::env(BLUETAIL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers onto the supply nets
global_connect
