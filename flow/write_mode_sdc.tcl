# One sign-off mode's constraints, written out for the hand-off views
# openroad -exit flow/write_mode_sdc.tcl, with ODB, MODE (func or shift) and SDC_OUT

set repo [file dirname [file dirname [file normalize [info script]]]]
set odb $::env(ODB)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "write_mode_sdc: unknown mode $mode"
}

# Libraries and design
# Only the slow corner is loaded, as sign-off reads the SDC in one session per corner. With a
# tree, the port delays refer to the register nearest the mean clock arrival at ss, and
# sign-off's ff session may pick another register.
source $repo/flow/read_corner.tcl
read_corner_design $repo ss_100C_1v60 $odb write_mode_sdc

# Parasitics
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Constraints
# The tree is there from 4_cts on, as in ORFS's own abstract step.
if {![regexp {^([0-9])_} [file tail $odb] -> stage]} {
  error "write_mode_sdc: no flow stage in the name [file tail $odb]"
}
set ::clock_tree_built [expr {$stage >= 4}]
set ::env(SIGNOFF_MODE) $mode
read_sdc $repo/flow/constraints/bluetail_eq.sdc
write_sdc -no_timestamp $::env(SDC_OUT)
