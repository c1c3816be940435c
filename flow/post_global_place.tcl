# Stage-5 registers free for legalization
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_dfe.stage5_q* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
