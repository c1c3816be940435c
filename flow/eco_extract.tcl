# One corner's extraction in a process of its own, for the ECO stage and for
# the hand-off views' SPEF: openroad -exit -no_init flow/eco_extract.tcl, with
# ECO_EXTRACT_ODB, ECO_EXTRACT_RULES and ECO_EXTRACT_SPEF set.
# extract_parasitics drops the router's patches from the database that it
# reads, so the ECO stage never extracts its own database in its session, and
# nothing here writes the database back.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_EXTRACT_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
