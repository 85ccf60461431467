# Occlusion classifier, functional mode

# Core clock
create_clock -name core_clk -period 7.27 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set hub_inputs [get_ports {vec_in_valid vec_in_data[*] map_in_valid map_in_data[*] map_out_ready}]
set hub_outputs [get_ports {vec_in_ready map_in_ready map_out_valid map_out_data[*]}]
set ahb_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set frame_inputs [get_ports frame_start]
set frame_outputs [get_ports {frame_done irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fab_scan_inputs [get_ports {scan_in[7]}]
set fab_scan_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $hub_outputs
set_load 0.020 $ahb_outputs
set_load 0.010 $frame_outputs
set_load 0.010 [concat $core_scan_outputs $fab_scan_outputs]

# Block limits
# The kit's Liberty allows 2.5 ns of transition, behind which a gate is about 0.35 ns slower at the slow corner
# than behind a 0.1 ns edge. The block holds 1.0 ns on every net (behind 1.0 ns a gate is about 0.2 ns slower), and
# the kit's fanout limit of 8, which the SRAM views leave out. Both bind the flow's repairs, sign-off and the chip.
# At 0.75 ns placement repair added 1,276 buffers instead of 527, and global routing then overflowed.
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# No SDC limit can name a pin, so the SRAM inputs keep their Liberty limit of 0.5952 ns. Each row-buffer input has
# a driver beside its pin instead, and the flow's repair margin holds the map banks' inputs below it.

# Scan controls
# The flow reads this file with FLOW_SCAN_FREE set and leaves both controls free, so that the shift paths get
# hold repair and scan_en gets a buffer tree. Sign-off holds them in each mode.
if { ![info exists ::env(FLOW_SCAN_FREE)] } {
  # Scan shift and the reset bypass are off in functional mode, so every clock gate follows its enable.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Hub streams
set_input_delay {*}$core_outside -max 2.55 $hub_inputs
set_input_delay {*}$core_outside -min 0.0 $hub_inputs
set_output_delay {*}$core_outside -max 2.55 $hub_outputs
set_output_delay {*}$core_outside -min 0.0 $hub_outputs

# AHB-Lite and its HRESETn
set_input_delay {*}$fab_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Frame sequencer
set_input_delay {*}$core_outside -max 3.3 $frame_inputs
set_input_delay {*}$core_outside -min 0.0 $frame_inputs
set_output_delay {*}$core_outside -max 3.3 $frame_outputs
set_output_delay {*}$core_outside -min 0.0 $frame_outputs

# The tester takes a quarter of the period outside the block on each scan pin, in both modes. Functional mode
# shifts nothing, but scan_out follows a functional register and is timed like any other output.
set_input_delay {*}$core_outside -max 1.82 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1.82 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 2.5 $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0.0 $fab_scan_inputs
set_output_delay {*}$fab_outside -max 2.5 $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0.0 $fab_scan_outputs

# Core reset
# The pin is asynchronous to both clocks. Its arrival counts from the core clock edge with nothing outside,
# so that the bound below starts at the pin.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]

# The pin reaches only the first stage of its synchronizer. Bound it so that the stage stays near the north
# pin, and drop hold, which the two stages make meaningless.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 3.0
set_false_path -hold -from [get_ports core_rst_n]

# With test_mode free the flow also sees the reset bypass, which only shift mode uses, so the flow holds the
# pin to the shift bound. Sign-off holds the functional one above.
if { [info exists ::env(FLOW_SCAN_FREE)] } {
  set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 20.0
}

# Every path from the core to the fabric ends in a synchronizer or in data held by a handshake. A bound of one
# core period keeps the data settled before the request clears its second stage, and hold has no meaning here.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 7.27
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Paths from the fabric to the core, fab_rst_n included, end in synchronizers or in the configuration held by
# its handshake. They are bounded to one fabric period for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 10.0
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
