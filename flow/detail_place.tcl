# Electrical repair and legal placement
source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A buffer at every port, as the sign-off rules ask of each port that switches
buffer_ports

estimate_parasitics -placement
repair_design

# The legalizer treats every placement blockage as full. The channel caps
# served global placement, so they turn soft here and keep the cells that
# global placement put into the channels. DEF allows a soft or a partial
# blockage, not both, so the density goes.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}

detailed_placement
improve_placement
check_placement -verbose

source [file dirname [info script]]/save.tcl
