# One corner's libraries and a database, for the project's own reports
# Only one corner is loaded, because with several the timer mixes their
# latencies.
proc read_corner_design { repo corner odb caller } {
  read_liberty $repo/build/cell_list/lib/sky130_fd_sc_hd__$corner.lib
  set sram_libs [glob -nocomplain $repo/build/flow/sram_views/*.lib]
  if {[llength $sram_libs] != 3} {
    error "$caller: expected three SRAM views in build/flow/sram_views, found [llength $sram_libs]"
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $odb
}

# Extracted parasitics from a SPEF, or placement estimates without one
proc read_corner_parasitics { spef caller } {
  if { $spef eq "" } {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    return "placement parasitics"
  }
  if { ![file exists $spef] } {
    error "$caller: SPEF $spef not found"
  }
  read_spef $spef
  return "parasitics from [file tail $spef]"
}
