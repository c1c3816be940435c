# Macro placement, pins and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.46
set channel 60.0

proc snap_up { value grid } {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Find the macros by master
set roles {
  capture sky130_sram_1kbyte_1rw1r_8x1024_8 4
  reference sky130_sram_2kbyte_1rw1r_32x512_8 1
  snapshot sky130_sram_1kbyte_1rw1r_32x256_8 1
}
foreach {role master count} $roles {
  set macros($role) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {role name count} $roles {
    if { $master eq $name } {
      lappend macros($role) [$inst getName]
    }
  }
}
foreach {role master count} $roles {
  if { [llength $macros($role)] != $count } {
    utl::error FLW 901 "Expected $count $master, found [llength $macros($role)]."
  }
  set macros($role) [lsort -dictionary $macros($role)]
}

# South row
# Capture macros sit flush with the south core edge, mirrored so that port 0
# faces the band. The row is centred on the core.
set south_row $macros(capture)
set row_width [expr {($channel) * ([llength $south_row] - 1)}]
foreach name $south_row {
  set row_width [expr {$row_width + [lindex [macro_size $name] 0]}]
}
set x [snap_up [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2.0}] $site_width]
set south_channels {}
foreach name $south_row {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list $x $core_ly] -orientation MX -exact
  set south_top [expr {$core_ly + $height}]
  set right [expr {$x + $width}]
  set x [snap_up [expr {$right + $channel}] $site_width]
  lappend south_channels [list $right $x]
}
set south_channels [lrange $south_channels 0 end-1]

# North row
# Reference and snapshot macros sit flush with the north core edge in R0, so
# port 0 faces the band, centred on the core.
set north_row [list {*}$macros(reference) {*}$macros(snapshot)]
set row_width $channel
foreach name $north_row {
  set row_width [expr {$row_width + [lindex [macro_size $name] 0]}]
}
set x [snap_up [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2.0}] $site_width]
set north_left $x
set north_channels {}
set north_bottom $core_uy
foreach name $north_row {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list $x [expr {$core_uy - $height}]] -orientation R0 -exact
  set north_bottom [expr {min($north_bottom, $core_uy - $height)}]
  set right [expr {$x + $width}]
  set x [snap_up [expr {$right + $channel}] $site_width]
  lappend north_channels [list $right $x]
}
set north_right $right
set north_channels [lrange $north_channels 0 end-1]

foreach role {capture reference snapshot} {
  foreach name $macros($role) {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Channel blockages
# Soft blockages keep the global placer out of the channels, whose mouths
# otherwise overflow in global routing. Repair buffers may still go there.
foreach span $south_channels {
  lassign $span left right
  create_blockage -region [list $left $core_ly $right $south_top] -soft
}
foreach span $north_channels {
  lassign $span left right
  create_blockage -region [list $left $north_bottom $right $core_uy] -soft
}

# Pins
# Signal pins sit on the west and east edges beside the band and on the north
# edge where no macro is below, at a 10 um pitch in bus order.
set pin_pitch 10.0
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { $name eq $pattern || ([string index $pattern end] eq "*"
          && [string match $pattern $name]) } {
        lappend matched $name
      }
    }
    if { $matched eq {} } {
      utl::error FLW 902 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_pin_row { names side center pitch } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    switch $side {
      west { set location [list 0 $first]; set layer met3; set size {0.9 0.3} }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $first]; set layer met3; set size {0.9 0.3} }
      north { set location [list $first [expr {[$die yMax] / double($dbu)}]]; set layer met2; set size {0.14 0.9} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set first [expr {$first + $pitch}]
  }
}

set band_center [expr {($south_top + $north_bottom) / 2.0}]
place_pin_row [port_names {sym_rst_n sym_clk rx_valid rx_sample0* rx_sample1*}] west $band_center $pin_pitch
place_pin_row [port_names {dec_valid dec_soft* dec_level* dec_flags*}] east $band_center $pin_pitch

set west_pins [port_names {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
  sys_clk sys_rst_n test_mode scan_en cfg_in_valid cfg_in_ready cfg_in_data*
  cfg_out_valid cfg_out_ready cfg_out_data* scan_in[7] scan_out[7]}]
set east_pins [port_names {scan_in[3] scan_out[3] scan_in[4] scan_out[4]
  scan_in[5] scan_out[5] scan_in[6] scan_out[6]}]
place_pin_row $west_pins north [expr {($core_lx + $north_left) / 2.0}] $pin_pitch
place_pin_row $east_pins north [expr {($north_right + $core_ux) / 2.0}] $pin_pitch
