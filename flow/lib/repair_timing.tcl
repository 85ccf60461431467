# Setup repair before legalization, so that placed slack shows what the logic needs. Hold waits for the tree.
repair_timing -setup -skip_last_gasp -max_passes 200 -repair_tns 0
