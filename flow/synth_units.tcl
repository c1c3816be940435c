# Hierarchical trial synthesis for the area record (ORFS SYNTH_SCRIPT, same steps as the stock script)
# The units keep their hierarchy and everything inside a unit is flattened into it, so the
# per-unit cells add up close to the flat netlist's.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, then keep the units
synth -run :fine {*}[env_var_or_empty SYNTH_ARGS]
set units {eq_ffe eq_dfe eq_lms eq_ctrl eq_corr eq_snr eq_link eq_sram_1024x8 eq_sram_512x32
  eq_sram_256x32 eq_reset_sync}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
synth -flatten -run coarse:fine {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Mapping
chformal -remove
delete t:\$print
opt -purge
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
