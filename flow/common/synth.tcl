# Synthesis of one level, kept hierarchical, for ORFS's SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Registers whose outputs the RTL marks keep (copies made for fanout or
# placement) are neither merged nor removed
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff\[Q\] t:\$dff %i

# Coarse synthesis, then keep every module that is left
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates for enable groups that the RTL left ungated. The test enable
# is tied low here and joined to scan_en by the scan scripts.
if {[env_var_exists_and_non_empty SYNTH_CLOCK_GATE_CELL]} {
  clockgate -pos $::env(SYNTH_CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
}

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
