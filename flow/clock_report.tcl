# Clock arrival at every sink and the utilization of the final layout, at one corner
set corners [list $::env(REPORT_CORNER)]
set clock_tree_built 1
set parasitics extracted
set report_mode 1
source [file dirname [info script]]/load.tcl

set path $::env(CLOCK_REPORT)
set first [expr {![file exists $path]}]
set report [open $path a]

# Sinks by clock and kind: flop clock pins, every clock pin of the SRAMs
# (the register files have two) and the clock gates
set macro_cells {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  if {[$master getType] eq "BLOCK"} {
    lappend macro_cells [$master getName]
  }
}
set macros [concat {*}[lmap name $macro_cells {get_cells -quiet -filter "ref_name == $name" *}]]
# Spare flops wait with the clock pin tied low, so they have no clock; any
# other register without one fails the report.
set unclocked {}
proc add_sink {kind pin} {
  global sinks unclocked
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] == 0} {
    lappend unclocked [get_full_name $pin]
    return
  }
  if {[llength $names] != 1} {
    set names [list "[llength $names] clocks"]
  }
  lappend sinks([lindex $names 0],$kind) $pin
}
foreach pin [all_registers -clock_pins] {
  if {[get_name [get_property [get_property $pin instance] liberty_cell]] ni $macro_cells} {
    add_sink flops $pin
  }
}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      add_sink SRAMs $pin
    }
  }
}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      add_sink gates $pin
    }
  }
}

# Utilization
# The make target starts the report afresh, and the first session writes
# these figures, which hold at every corner. The halo is the strip around
# each macro where no rows are, so the free core is the core less the macros
# grown by the halo, overlaps counted once. Fill counts fillers and decaps
# (LEF class CORE SPACER).
if {$first} {
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set area [dict create cells 0 taps 0 fill 0 macros 0]
  set count [dict create cells 0 taps 0 fill 0 macros 0]
  set halos {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
      BLOCK {set kind macros}
      CORE_WELLTAP {set kind taps}
      CORE_SPACER {set kind fill}
      default {set kind cells}
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
    dict incr count $kind
    if {$kind eq "macros"} {
      set box [$inst getBBox]
      lappend halos [list [expr {max([$box xMin] - $halo_x, [lindex $core_box 0])}] \
        [expr {max([$box yMin] - $halo_y, [lindex $core_box 1])}] \
        [expr {min([$box xMax] + $halo_x, [lindex $core_box 2])}] \
        [expr {min([$box yMax] + $halo_y, [lindex $core_box 3])}]]
    }
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $halos {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $halos {list [lindex $box 1] [lindex $box 3]}]]]
  set kept 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $halos {
        lassign $box left bottom right top
        if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
          set kept [expr {$kept + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  set square [expr {double($dbu) * $dbu}]
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  set free [expr {$core_area - $kept / $square}]
  foreach kind {cells taps fill macros} {
    dict set area $kind [expr {[dict get $area $kind] / $square}]
  }
  set cells [dict get $area cells]
  set taps [dict get $area taps]
  set fill [dict get $area fill]
  set macro_area [dict get $area macros]

  puts $report "Utilization (um2)"
  puts $report ""
  puts $report [format "  %-52s %10.1f  (%.2f x %.2f um)" core $core_area \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the core" "macros ([dict get $count macros])" $macro_area \
    [expr {100 * $macro_area / $core_area}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the core" "macros with their halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um" \
    [expr {$kept / $square}] [expr {100 * $kept / $square / $core_area}]]
  puts $report [format "  %-52s %10.1f" "free core (core less macros and halos)" $free]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the free core" "cells without fill and taps ([dict get $count cells])" \
    $cells [expr {100 * $cells / $free}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the free core" "taps ([dict get $count taps])" $taps [expr {100 * $taps / $free}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the free core" "fill: fillers and decaps ([dict get $count fill])" \
    $fill [expr {100 * $fill / $free}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the free core" "cells with taps" [expr {$cells + $taps}] \
    [expr {100 * ($cells + $taps) / $free}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the free core" "cells with fill and taps" [expr {$cells + $taps + $fill}] \
    [expr {100 * ($cells + $taps + $fill) / $free}]]
  puts $report [format "  %-52s %10.1f  %5.1f%% of the core" "cells, taps and macros" [expr {$cells + $taps + $macro_area}] \
    [expr {100 * ($cells + $taps + $macro_area) / $core_area}]]
  puts $report ""
}

set spares [llength [lsearch -all -glob $unclocked spare_*]]
set others [lsearch -all -inline -not -glob $unclocked spare_*]
puts $report [format "%s %s %s: registers without a clock: %d spare flops, %d others%s" \
  [expr {[llength $others] ? "FAIL" : "PASS"}] $::env(REPORT_CORNER) $::env(REPORT_MODE) $spares [llength $others] \
  [expr {[llength $others] ? ", such as [lindex $others 0]" : ""}]]
puts $report ""

# Arrival, spread and slew of each group
# Each arrival is midway between the early and the late one, which takes the
# derates back out.
set mode_name [dict get {func functional shift "scan shift"} $::env(REPORT_MODE)]
puts $report "Clock arrival, $::env(REPORT_CORNER) corner, $mode_name mode, extracted parasitics (ps)"
puts $report ""
set clocks [lsort -unique [lmap key [array names sinks] {lindex [split $key ,] 0}]]
foreach clock $clocks {
  set port [lindex [get_property [get_clocks -quiet $clock] sources] 0]
  set source 0.0
  if {$port ne ""} {
    set source [expr {([get_property $port arrival_max_rise] + [get_property $port arrival_min_rise]) / 2}]
  }
  foreach kind {flops SRAMs gates} {
    if {![info exists sinks($clock,$kind)]} {
      set sinks($clock,$kind) {}
    }
  }
  set sinks($clock,registers) [concat $sinks($clock,flops) $sinks($clock,SRAMs)]
  puts $report "$clock"
  puts $report [format "  %-18s %7s %8s %8s %8s %8s %8s" sinks count min max mean spread "max slew"]
  foreach {kind label} {flops flops SRAMs SRAMs registers "flops and SRAMs" gates gates} {
    set pins $sinks($clock,$kind)
    if {![llength $pins]} {
      puts $report [format "  %-18s %7d" $label 0]
      continue
    }
    set times {}
    set slew 0.0
    set slow_pin ""
    set early ""
    set late ""
    foreach pin $pins {
      set min_arrival [get_property $pin arrival_min_rise]
      set max_arrival [get_property $pin arrival_max_rise]
      lappend times [list [expr {($min_arrival + $max_arrival) / 2 - $source}] [get_full_name $pin]]
      set early [expr {$early eq "" ? $min_arrival : min($early, $min_arrival)}]
      set late [expr {$late eq "" ? $max_arrival : max($late, $max_arrival)}]
      if {[get_property $pin slew_max] > $slew} {
        set slew [get_property $pin slew_max]
        set slow_pin [get_full_name $pin]
      }
    }
    set times [lsort -real -index 0 $times]
    set first_time [lindex $times 0 0]
    set last_time [lindex $times end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
    puts $report [format "  %-18s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $pins] \
      $first_time $last_time $mean [expr {$last_time - $first_time}] $slew]
    if {$kind eq "registers"} {
      set spread [expr {$last_time - $first_time}]
      set extremes [list [lindex $times 0 1] [lindex $times end 1] $slow_pin]
      set insertion [list [expr {$early - $source}] $mean [expr {$late - $source}]]
    }
  }
  if {[llength $sinks($clock,registers)]} {
    puts $report [format "  insertion delay from the clock port to the flops and SRAMs: %.1f earliest (early derate), %.1f mean, %.1f latest (late derate)" {*}$insertion]
    set verdict [expr {$spread > $::env(CTS_MAX_SKEW) ? "FAIL" : "PASS"}]
    puts $report [format "%s %s %s %s: spread of the flops and SRAMs %.1f ps, limit %s ps" $verdict $clock \
      $::env(REPORT_CORNER) $::env(REPORT_MODE) $spread $::env(CTS_MAX_SKEW)]
    puts $report "  first: [lindex $extremes 0]"
    puts $report "  last: [lindex $extremes 1]"
    puts $report "  largest slew: [lindex $extremes 2]"
  }
  puts $report ""
}

close $report
