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
# optimize_mirroring is left out: on one input it flipped a different few
# of the tap capture flops from run to run at a fixed thread count (pairs
# whose wire length ties either way), and every later stage then parted
# from the last run (runs/willow_top_layout.rst, Top run 31).
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)
