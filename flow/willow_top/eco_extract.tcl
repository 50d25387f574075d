# Parasitics of a routed top, in a session of its own: extraction drops the
# router's patches from the database that it reads.
source flow/willow_top/load.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
