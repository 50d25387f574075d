source flow/willow_top/load.tcl

# CHAIN WIRES
# Stitching added the SI links after the first repair.
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup

# LEGALIZATION
# Legalizing moves cells far enough to leave a few slews over the limit, so
# the design is repaired once more and legalized again.
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_OUT)
