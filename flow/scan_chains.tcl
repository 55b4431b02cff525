# Scan chains stitched by location after global placement
source [file dirname [info script]]/load.tcl

set chain_count $::env(SCAN_CHAINS)
set register_chain [expr {$chain_count - 1}]

# Clock of every scan flop
# Each flop is traced back to its clock port through clock gates, buffers
# and inverters. The inversions give its active edge.
set domain [dict create]
set edge [dict create]
set queue {}
foreach {port clock} [list $::env(CORE_CLOCK_PORT) core $::env(REGISTER_CLOCK_PORT) register] {
  lappend queue [list [[$block findBTerm $port] getNet] $clock 0]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net clock inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      dict set domain $inst $clock
      dict set edge $inst $inverted
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend queue [list [[$inst findITerm GCLK] getNet] $clock $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $clock $inverted]
    } elseif {[string match INV* $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $clock [expr {!$inverted}]]
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} {
    error "[$inst getName] is clocked by neither clock port"
  }
  lappend flops $inst
}

# Falling-edge flops go to the head of their chain, where the step to the
# rising-edge flops behind them takes half a cycle and needs no lockup latch.
# A chain that went from rising to falling edge would need one, and none does.
set falling [llength [dict filter $edge value 1]]
puts "scan: [llength $flops] flops, $falling on the falling edge"

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through a set of flops: bands of a fixed height from north to
# south (or back), alternating in x, so that each link is short.
proc serpentine {flops band southward} {
  set rows [dict create]
  foreach inst $flops {
    lassign [place_of $inst] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$southward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain runs south along the west half of its strip and back north along
# the east half, so that it starts and ends near the scan ports on the north
# edge.
proc loop_order {flops band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [place_of $inst] 0] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 1]
  }
  foreach entry [lrange $by_x $half end] {
    lappend east [lindex $entry 1]
  }
  concat [serpentine $west $band 1] [serpentine $east $band 0]
}

# Chains 0 to 14 share the core clock's flops in strips of equal count from
# west to east; chain 15 takes the register clock's flops.
set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set core_flops {}
set register_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "core"} {
    lappend core_flops [list [lindex [place_of $inst] 0] $inst]
  } else {
    lappend register_flops $inst
  }
}
set core_flops [lsort -real -index 0 $core_flops]
set core_chains [expr {$chain_count - 1}]
set chains [dict create]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
  set strip {}
  foreach entry [lrange $core_flops $start [expr {$end - 1}]] {
    lappend strip [lindex $entry 1]
  }
  dict set chains $chain [loop_order $strip $band]
  set start $end
}
dict set chains $register_chain [loop_order $register_flops $band]

# Synchronizer first stages and reset synchronizer stages go to the head of
# their chain, falling-edge flops before them, so that no chain ends on a
# stage that samples an asynchronous signal.
dict for {chain order} $chains {
  set heads {}
  set rest {}
  foreach inst $order {
    set name [$inst getName]
    set head 0
    foreach pattern $::env(SCAN_HEAD_PATTERNS) {
      if {[string match $pattern $name]} {
        set head 1
      }
    }
    if {[dict get $edge $inst]} {
      set heads [linsert $heads 0 $inst]
    } elseif {$head} {
      lappend heads $inst
    } else {
      lappend rest $inst
    }
  }
  dict set chains $chain [concat $heads $rest]
}

# Stitch
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set ties {}
set report [open [file rootname $::env(OUTPUT_DB)].chains w]
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The RTL ties each scan output low, directly or through a buffer.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$scan_out getNet]]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match TIE* $driver_master]} {
    lappend ties $driver_inst
    $scan_out disconnect
    $scan_out connect $net
  } elseif {[string match BUF* $driver_master]} {
    set input [$driver_inst findITerm A]
    set tie [driver_of [$input getNet]]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver_inst getName], which is not fed by a tie cell"
    }
    lappend ties [$tie getInst]
    $input disconnect
    $input connect $net
  } else {
    error "scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master), not by a tie cell"
  }

  set first [lindex $order 0]
  set last [lindex $order end]
  puts $report "$chain [llength $order] [dict get $domain $first] [$first getName] [$last getName]"
  puts "scan: chain $chain, [llength $order] flops on the [dict get $domain $first] clock, from [$first getName] to [$last getName]"
}
close $report

# Tie cells that drove only the scan outputs
foreach tie [lsort -unique $ties] {
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Every scan input must now be driven
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
}

source [file dirname [info script]]/save.tcl
