# Narrow outline
# The east 6% of the base die goes to the interpolator. The die is 94% of the base die width rounded down
# to the 0.48 um site grid (2,820.48 um x 0.94 = 5,523.4 sites, so 5,523 sites), with the base's height
# and core margins. The core is 5,481 sites by 359 rows, and its east edge is the strip line of both
# outlines.
export STRIP_X = 2640.96
export DIE_AREA = 0 0 2651.04 1379.70
export CORE_AREA = 10.08 11.34 2640.96 1368.36

# Clock tree leaves
# The narrow outline keeps the tree builder's own choice, sg13g2_buf_16, for its leaves; the base outline
# takes sg13g2_buf_8 (CTS_ARGS in config.mk). With sg13g2_buf_8 leaves the narrow outline's route left two
# map-bank SRAM inputs over the strict antenna check's limit from Metal2 up (237.4 and 220.4 against 200)
# and 13 pins over the 1.0 ns transition limit (up to 1.254 ns) that the ECO did not repair. The narrow
# outline is within its 48% either way. The override holds against config.mk's later assignment.
override export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100
