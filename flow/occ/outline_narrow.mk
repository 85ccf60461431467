# Narrow outline
# The east 6% of the base die goes to the interpolator. The die is 94% of the base die width rounded down
# to the 0.48 um site grid (2,820.48 um x 0.94 = 5,523.4 sites, so 5,523 sites), with the base's height
# and core margins. The core is 5,481 sites by 359 rows, and its east edge is the strip line of both
# outlines.
export STRIP_X = 2640.96
export DIE_AREA = 0 0 2651.04 1379.70
export CORE_AREA = 10.08 11.34 2640.96 1368.36
