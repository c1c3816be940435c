# The ECO stage again from its checkpoint 6_0_eco_routed.odb (make eco-finish):
# the antenna rounds, fill and the database, without the repair and the route
# before them.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
log_cmd read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Routing resources as in the flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

source [file join [file dirname [info script]] eco_route.tcl]
set unroute_file $::env(RESULTS_DIR)/6_0_eco_unroute.txt
set route_args [concat -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt $route_args]
source [file join [file dirname [info script]] eco_finish.tcl]
