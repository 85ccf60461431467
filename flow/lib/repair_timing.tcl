# Setup repair before legalization on every violating endpoint, so that placed slack shows what the logic
# needs. Repairing only the worst path left undersized drivers on long wires elsewhere. Hold waits for the tree.
repair_timing -setup -max_passes 1000 -repair_tns 100
