set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib $::env(FIGURES_MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]

# NAME CLASHES
# A net that carries the name of an instance makes the netlist illegal
# Verilog, so such a net is renamed in this session only. The database on
# disk is left as the flow wrote it.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
    incr renamed
  }
}
puts "nets renamed after an instance: $renamed"

# Taps, fill and decap have no Liberty and no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FIGURES_NETLIST)

# ESTIMATED PARASITICS
# Only for a placed database without its own extraction.
if {[info exists ::env(FIGURES_SPEF)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FIGURES_SPEF)
}
