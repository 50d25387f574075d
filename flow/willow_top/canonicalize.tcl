# LANE PARAMETERS
# The front end copies the lane's local parameters onto its black-box
# instances, and the netlist readers downstream refuse parameters on a cell
# that they know only by its LEF and Liberty.
set dump [tee -q -s result.string dump t:willow_lane]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
  setparam -unset $name t:willow_lane
}
