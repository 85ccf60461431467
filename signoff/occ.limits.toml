# Occlusion classifier block: limits from its specification
kind = "block"
kit = "ihp-sg13g2"

# a ceiling on the synthesized count: twice the first estimate of 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid up to TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# hub ports on the south edge, core clock
[[timing.port]]
name = ["vec_in_*", "map_in_*", "map_out_*"]
modes = ["func"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]
load_ff = 10

# AHB-Lite, fabric clock; the bridge is across the die, and fab_rst_n is its HRESETn
[[timing.port]]
name = ["ahb_*", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 20

# frame start, frame done and interrupt, core clock
[[timing.port]]
name = ["frame_start", "frame_done", "irq"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
load_ff = 10

# every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# one block per clock: a row of 240 blocks within 260 cycles
[[goal]]
figure = "bench_row_cycles"
max = 260

# label rows 0 to 132: last window vector at the port to the label in the map-out register
[[goal]]
figure = "bench_label_latency"
max = 13

# base outline: 43% utilization of the routed design at RTL freeze gives a die of 2,820.48 x 1,421.28 um;
# no outline of this block may be larger
[[goal]]
figure = "die_area_um2"
max = 4008700
