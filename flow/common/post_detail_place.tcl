# Setup repair after detailed placement

# Long spine nets leave the resizer with small buffers under heavy loads, which sizing
# mends. Hold is left for after the clock tree.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
