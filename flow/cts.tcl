# Clock trees of both clocks, with the SRAMs hung on the register tree
set corners {slow fast}
set parasitics placement
source [file dirname [info script]]/load.tcl

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well before the flops around them. They are hung on the register tree
# once it is built, each behind a buffer of its own near the nearest flop of
# the same clock net.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set sinks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]]} continue
    foreach sink [$net getITerms] {
      if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
        lappend sinks $sink
      }
    }
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins] == 0} continue
  if {[llength $sinks] == 0} {
    error "the clock of [$inst getName] reaches no flop directly"
  }
  lappend srams [list $inst $pins $sinks]
}
puts "cts: [llength $srams] SRAMs taken off the tree"

# Trees for both clocks
# The skew bound keeps the builder from spending skew on timing, and the
# slew aim at the slow corner leaves the typical corner well inside 60 ps.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc pin_of {inst pin} {
  get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"
}

proc late_arrival {inst pin} {
  get_property [pin_of $inst $pin] arrival_max_rise
}

# The buffer tries the leaf net and the two nets above it, and stays where
# the SRAM is clocked nearest to its flop at the slow corner.
foreach entry $srams {
  lassign $entry inst pins sinks
  set pin [lindex $pins 0]
  set nearest [lindex $sinks 0]
  foreach sink $sinks {
    if {[distance $pin $sink] < [distance $pin $nearest]} {
      set nearest $sink
    }
  }
  set candidates [list [$nearest getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set driver [driver_of [lindex $candidates end]]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }

  set load_pins {}
  foreach iterm $pins {
    $iterm connect [lindex $candidates 0]
    lappend load_pins [pin_of $inst [[$iterm getMTerm] getName]]
  }
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  set buffer [[driver_of [$pin getNet]] getInst]
  set input [$buffer findITerm A]

  set target [late_arrival [$nearest getInst] CLK]
  set best ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([late_arrival $inst [[$pin getMTerm] getName]] - $target)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  puts [format "cts: %s on %s, %.1f ps from its nearest flop" [$inst getName] [[lindex $best 1] getName] [lindex $best 0]]
}

detailed_placement
check_placement -verbose

source [file dirname [info script]]/save.tcl
