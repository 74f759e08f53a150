# ============================================================================
# synth.tcl
# Yosys synthesis with leaf clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Generic synthesis
# ============================================================================

# State machines keep their RTL encoding: recoded by the fsm pass, the
# receive and transmit state machines, the assemblers' close states and
# the FIFO counters of run 023b's netlist could not be matched to the RTL
# register by register, and the sign-off command's rtl check failed on
# 14 outputs and 5,175 registers of the synthesized netlist itself. With
# -nofsm the same netlist check left one register (run 027's record).
synth -flatten -nofsm -run :fine
synth -top $::env(DESIGN_NAME) -run fine:

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ============================================================================
# Cell mapping
# ============================================================================

techmap -map $::env(LATCH_MAP_FILE)

# Register enables become leaf clock gates ahead of flop mapping; an enable
# shared by fewer than four flops stays a mux
clockgate -pos sg13g2_lgcp_1 GATE:CLK:GCLK -min_net_size 4
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
