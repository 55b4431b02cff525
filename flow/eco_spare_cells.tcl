# ECO on release 1.2's final database: spare cells and a buffer at reg_wdata[2]
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/eco_spare_cells.rpt w]
fconfigure $report -buffering line

set touched {}
set added {}
set anchors [dict create]

proc add_cell {name master anchor} {
  global block added anchors
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "eco: the name $name is taken"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set anchors $name $anchor
  return $inst
}

proc new_net {name} {
  global block touched
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  lappend touched $net
  return $net
}

# Buffer at reg_wdata[2]
# Its first cell stands 55 um from the pin, so the timing model sees that
# wire as a pin load and misses flat timing by 0.14 ps over the bar. A
# buffer at the pin drives the old wire instead.
set port {reg_wdata[2]}
set bterm [$block findBTerm $port]
set net [$bterm getNet]
set pin_box [$bterm getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set inner [new_net port_buffer_reg_wdata_2_out]
foreach iterm [$net getITerms] {
  $iterm disconnect
  $iterm connect $inner
}
lappend touched $net
set buffer [add_cell port_buffer_reg_wdata_2 BUFx2_ASAP7_75t_R [list $pin_x $pin_y]]
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $inner

# Spare cells
# Each cluster holds what a small fix in its unit uses. The library has no
# mux cell, so an AO22 with a spare inverter on the select serves as one.
# Every spare has a tie cell of its own next to it, which ties its inputs
# low. One tie cell for a whole cluster made tie nets of 30 um that ran on
# M4 to M7 beside the clock wires and moved the clock arrival of nearby
# flops by over a picosecond. The flops stay off the clock trees and the
# scan chains until a fix joins them.
set spare_kinds {
  INVx2 3 BUFx2 3 NAND2x1 3 NOR2x1 3 NAND3x1 1 NOR3x1 1
  AOI22x1 2 OAI22x1 2 AO22x1 1 SDFHx1 2
}
set clusters {
  register_port {u_rif. u_regs.} all R
  sequencer {u_seq. u_peak.} all L
  normalizer {u_norm.} all L
  accumulator_west {u_acc.} west L
  accumulator_east {u_acc.} east L
  lanes_south {u_qfa.} south L
  lanes_north {u_qfa.} north L
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The anchor of a cluster is the median place of its units' cells, or of
# the named half of them.
proc cluster_anchor {prefixes part} {
  global block
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "eco: no cell of $prefixes"
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set mid_x [median $xs]
  set mid_y [median $ys]
  if {$part eq "all"} {
    return [list $mid_x $mid_y]
  }
  set half {}
  foreach point $points {
    lassign $point x y
    switch $part {
      west {if {$x < $mid_x} {lappend half $point}}
      east {if {$x >= $mid_x} {lappend half $point}}
      south {if {$y < $mid_y} {lappend half $point}}
      north {if {$y >= $mid_y} {lappend half $point}}
    }
  }
  set xs {}
  set ys {}
  foreach point $half {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [median $xs] [median $ys]]
}

set spare_count 0
set tie_of [dict create]
foreach {cluster prefixes part vt} $clusters {
  set anchor [cluster_anchor $prefixes $part]
  foreach {kind count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${cluster}_[string tolower $kind]_$index
      set inst [add_cell $name ${kind}_ASAP7_75t_$vt $anchor]
      set tie_net [new_net ${name}_low]
      set tie [add_cell ${name}_tie TIELOx1_ASAP7_75t_$vt $anchor]
      [$tie findITerm L] connect $tie_net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      dict set tie_of $inst $tie
      incr spare_count
    }
  }
  puts $report [format "cluster %s: anchor %.3f %.3f" $cluster \
    [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}]]
}
puts $report "spare cells: $spare_count in [expr {[llength $clusters] / 4}] clusters"
puts $report "cells added: [llength $added]"

# Placement
# A new cell goes to the nearest stretch of fill whose area no wire of M1
# or M2 and no via between them crosses, so that the router reaches its
# pins without moving another net's wire, and a later fix can join a spare
# by metal alone.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_base [lindex [[lindex $rows 0] getOrigin] 1]
set row_orient [dict create]
foreach row $rows {
  set index [expr {([lindex [$row getOrigin] 1] - $row_base) / $row_height}]
  dict set row_orient $index [$row getOrient]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  dict lappend free $index [list [$box xMin] [$box xMax]]
}

# Wires closer than the clearance to a cell still break end-of-line and
# corner spacing against its own M2 shapes.
set clearance [expr {round(0.06 * $dbu)}]
set blocked [dict create]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
    } elseif {[lsearch -exact {M1 M2} [[$shape getTechLayer] getName]] < 0} {
      continue
    }
    set first [expr {([$shape yMin] - $clearance - $row_base + 1) / $row_height}]
    set last [expr {([$shape yMax] + $clearance - $row_base - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend blocked $index [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
    }
  }
}

# Free stretches of each row, fill minus crossed spans, on whole sites
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

set usable [dict create]
dict for {index spans} $free {
  set crossed {}
  if {[dict exists $blocked $index]} {
    set crossed [merge_spans [dict get $blocked $index]]
  }
  foreach span [merge_spans $spans] {
    lassign $span low high
    foreach cut $crossed {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} continue
      if {$cut_low > $low} {
        dict lappend usable $index [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$high > $low} {
      dict lappend usable $index [list $low $high]
    }
  }
}

# A spare and its tie cell go side by side, the tie cell on the left
proc place_free {inst anchor {companion ""}} {
  global usable site_width row_height row_base row_orient
  set width [[$inst getMaster] getWidth]
  set offset 0
  if {$companion ne ""} {
    set offset [[$companion getMaster] getWidth]
    incr width $offset
  }
  lassign $anchor anchor_x anchor_y
  set best ""
  dict for {index spans} $usable {
    set y [expr {$row_base + $index * $row_height}]
    set span_index 0
    foreach span $spans {
      lassign $span low high
      set low [expr {(($low + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {($high / $site_width) * $site_width}]
      if {$high - $low >= $width} {
        set x [expr {min(max($anchor_x, $low), $high - $width)}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $span_index $x $y]
        }
      }
      incr span_index
    }
  }
  if {$best eq ""} {
    error "eco: no free stretch for [$inst getName]"
  }
  lassign $best distance index span_index x y
  lassign [lindex [dict get $usable $index] $span_index] low high
  set rest [lreplace [dict get $usable $index] $span_index $span_index]
  if {$x > $low} {
    lappend rest [list $low $x]
  }
  if {$high > $x + $width} {
    lappend rest [list [expr {$x + $width}] $high]
  }
  dict set usable $index $rest
  if {$companion ne ""} {
    $companion setOrient [dict get $row_orient $index]
    $companion setLocation $x $y
    $companion setPlacementStatus PLACED
  }
  $inst setOrient [dict get $row_orient $index]
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus PLACED
}

remove_fillers
set ties [dict values $tie_of]
foreach inst $added {
  if {[lsearch -exact $ties $inst] >= 0} continue
  set companion ""
  if {[dict exists $tie_of $inst]} {
    set companion [dict get $tie_of $inst]
  }
  place_free $inst [dict get $anchors [$inst getName]] $companion
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $anchors [$inst getName]] anchor_x anchor_y
  puts $report [format "placed %s (%s) at %.3f %.3f, %.1f um from its anchor" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]]
}
check_placement -verbose

# Nets for the router, with their old wires gone
set names {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts $report "nets to route: [llength $names]"
close $report

set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [join $names \n]
close $nets_file
file copy -force $::env(START_CHAINS) $::env(ECO_CHAINS)

source [file dirname [info script]]/save.tcl
