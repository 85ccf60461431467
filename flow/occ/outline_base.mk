# Base outline
# The base outline is sized for 43% utilization: the first routed run on the trial core of 2,600 x 1,300 um
# added 14% of cell area after placement (clock tree, hold and slew repair), which puts this RTL's routed
# cell area at about 0.87 mm2 beside 0.81 mm2 of SRAM. The core is 5,834 sites by 370 rows.
# The strip line is the narrow outline's core edge. The narrow die is 94% of the base die width on the site
# grid (2,651.04 um) with the base's core margins, so its core ends at 2,640.96 um. Macros and the north
# and south pins are placed from that line, not from the current east edge.
export STRIP_X = 2640.96
export DIE_AREA = 0 0 2820.48 1421.28
export CORE_AREA = 10.08 11.34 2810.40 1409.94
