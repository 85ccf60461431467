# Flat synthesis to kit cells, run by the flow's synth.sh in place of its own script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$adders
synth -top $::env(DESIGN_NAME) -run fine: {*}$adders
chformal -remove
delete t:\$print
opt -purge

# Flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args

# Register bits keep their RTL names, so scan, timing reports and equivalence can find them.
splitnets
opt_clean -purge
yosys rename -wire

# Constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Cell count with and without buffers
proc count_cells { selection } {
  set names [string trim [tee -q -s result.string select -list $selection]]
  return [expr { $names eq "" ? 0 : [llength [split $names "\n"]] }]
}
set cells [count_cells t:*]
set buffers [count_cells t:sg13g2_buf_*]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report "cells_without_buffers [expr { $cells - $buffers }]"
close $report
puts "Cells $cells, of which $buffers buffers"

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
