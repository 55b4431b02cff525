# Electrical repair and legal placement
source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A buffer at every port, as the sign-off rules ask of each port that switches
buffer_ports

# The port buffers stay in place through every repair. Rebuffered near their
# loads, some inputs were left with up to 75 um of wire at the pin, which the
# timing models take as pin capacitance, 7 ps off flat timing at a driven port.
set clock_ports [list $::env(CORE_CLOCK_PORT) $::env(REGISTER_CLOCK_PORT)]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "detail place: $kept port buffers kept in place"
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
