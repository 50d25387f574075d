source flow/willow_top/load.tcl

# CHAIN WIRES AND TIMING
# Stitching added the SI links after the first repair. Timing repair removes
# buffers, which can leave long wires again, so the wires are repaired once
# more behind it.
estimate_parasitics -placement
repair_design -max_wire_length 180
repair_timing -setup
repair_design -max_wire_length 180

# LEGALIZATION
# Legalizing moves some cells several microns, so timing is repaired again
# and the few cells that this changes are legalized once more.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)
