# Outline, rows, SRAMs, keep-outs, taps and the M7 bands
source [file dirname [info script]]/load.tcl
source $::env(PLAN_TCL)

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# SRAMs, each group sorted by its index
dict for {group entry} $macro_places {
  lassign $entry master pattern positions
  set names {}
  foreach cell [get_cells -filter "ref_name == $master" $pattern] {
    lappend names [get_full_name $cell]
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $positions]} {
    error "$group: [llength $names] instances of $master match $pattern, the plan has [llength $positions]"
  }
  foreach name $names place $positions {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
  puts "$group: placed [llength $names] $master"
}

# The SRAM pins are 24 nm squares on M4 at the very edge, with the SRAM's
# own M4 supply shapes 48 nm inside. A via dropped onto a pin from M5 brings
# an M4 enclosure that breaks the end-of-line rule to those shapes, so M5 is
# closed over the pin edge and the router enters each pin along M4.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_strip [expr {round($::env(SRAM_PIN_STRIP) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $pin_strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_strip}] [$box yMax]
  }
}

# Rows stop short of the SRAMs by the halo, and every piece gets taps
set tap_cell TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SRAM channels keep room for capture registers and hold buffers.
# A partial blockage caps what global placement may put there.
foreach box $sram_channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $sram_channel_density
}

# M7 bands reserved for the top level
set m7 [[ord::get_db_tech] findLayer M7]
set die_box [$block getDieArea]
foreach band $m7_bands {
  lassign $band x0 x1
  odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] [$die_box yMin] \
    [expr {round($x1 * $dbu)}] [$die_box yMax]
}

source [file dirname [info script]]/save.tcl
