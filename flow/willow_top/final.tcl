source flow/willow_top/load.tcl

# FILL
filler_placement [concat {*}[lmap vt {L R} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(TOP_OUT)
write_def build/willow_top/final.def
write_verilog build/willow_top/final.v

# PARASITICS
# M8 and M9 carry no resistance in the platform, which stops extraction.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/willow_top/final.spef
read_spef build/willow_top/final.spef
foreach sta_corner {slow fast} {
  foreach side {max min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $sta_corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "%s %s %s worst slack %.1f ps" {final} $sta_corner [dict get {max setup min hold} $side] $worst]
  }
}
report_tns
report_clock_skew
