# Block limits for the flow's repairs
# The kit's Liberty allows 2.5 ns of transition, behind which a gate is about 0.35 ns slower at the slow
# corner than behind a 0.1 ns edge. Sign-off holds only the Liberty's limits, so these stay out of the SDC.

# Behind 1.0 ns a gate is about 0.2 ns slower than behind a 0.1 ns edge. At 0.75 ns placement repair added
# 1,276 buffers instead of 527, and global routing then overflowed.
set_max_transition 1.0 [current_design]

# The kit's fanout limit, which sign-off holds on every net. The SRAM views give none.
set_max_fanout 8 [current_design]

# No SDC limit can name a pin, so the SRAM inputs keep their Liberty limit of 0.5952 ns. Each row-buffer
# input has a driver beside its pin instead, and the repair margin holds the map banks' inputs below it.
# OpenSTA applies a -clock_path limit only to ideal clocks and repair never sizes a clock net, so clock
# transitions are held by the tree build (150 ps at typical, about 0.23 ns at the slow corner).
