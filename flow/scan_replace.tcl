# Scan replace: every flop becomes its mux-scan twin

# The twin has the same drive and output pins as the flop (dfrtp_1 to
# sdfrtp_1, edfxtp_1 to sedfxtp_1). The flow's own scan_replace picks the
# larger twins with a QN output, and odb refuses to swap masters whose pins
# differ, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} $master -> base] } {
    # latches, clock gates without a test enable and scan cells stop the
    # stage; the delay buffers (dlygate, dlymetal) are plain logic
    if { [regexp {^sky130_fd_sc_hd__(dl[xr]|dlclkp|sdl|sdf|sedf)} $master] &&
        ![string match sky130_fd_sc_hd__sdlclkp_* $master] } {
      lappend unknown "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if { $twin eq "NULL" || "sky130_fd_sc_hd__s$base" in $::env(DONT_USE_CELLS) } {
    lappend unknown "[$inst getName] ($master)"
    continue
  }
  lappend flops [list $inst $twin]
}
if { $unknown ne {} } {
  utl::error FLW 911 "No scan twin for [llength $unknown] cells: [lrange $unknown 0 9]"
}

foreach pair $flops {
  lassign $pair flop twin
  set name [$flop getName]
  set connections {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if { $net ne "NULL" && $type ne "POWER" && $type ne "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $flop rename "${name}_replaced"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $flop
}

# Exceptions that named the old flops went with them, so the constraints are
# read again from scratch.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 912 "Scan replace: [llength $flops] flops."
