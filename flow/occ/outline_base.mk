# Base outline
# The base outline is sized for 43% utilization of the routed design. The outline fixed at RTL freeze
# (5,834 sites by 370 rows) was sized from the first routed run on the trial core; shared ties and the
# shorter clock tree then took 0.08 mm2 off the routed cells, and run 117f177 measured 41.71% on it
# (0.8235 mm2 of cells and 0.8102 mm2 of SRAM). The core keeps its width, from which the narrow outline
# is taken, and loses 11 rows: 5,834 sites by 359 rows, 2,800.32 x 1,357.02 um, for 42.99% of that
# run's cell area.
# The strip line is the narrow outline's core edge. The narrow die is 94% of the base die width on the site
# grid (2,651.04 um) with the base's core margins, so its core ends at 2,640.96 um. Macros and the north
# and south pins are placed from that line, not from the current east edge.
export STRIP_X = 2640.96
export DIE_AREA = 0 0 2820.48 1379.70
export CORE_AREA = 10.08 11.34 2810.40 1368.36
