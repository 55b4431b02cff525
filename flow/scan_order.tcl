# Scan chains ordered along the clock tree's leaf nets
# Flops on one leaf net are clocked within a few ps of each other, so a shift
# step between two of them needs no hold buffer, while a step between two
# leaf nets carries their skew. Each chain keeps its flops and its head
# stages, and takes its other flops leaf net by leaf net, in the order in
# which the stitch by location first reached each net. The SI pins are then
# wired straight to the QN nets, and buffers left without a load go.

proc scan_loads {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend visited $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  list $found $visited
}

# The cell through which the chain's last stage reaches its scan output, as
# the first of the cells on that way that serve nothing else: walking back
# from the port, a buffer or inverter belongs to the way while its output
# drives only the next cell of it. A cell on the way that also drives logic
# stays with its flop. Returns that cell's input and the number of inverters
# between the flop and it, which the new last stage must keep.
proc tail_entry {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set entry ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan order: no driver on the way to $port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    set ports [llength [$net getBTerms]]
    # Only the next cell of the way, or the port alone, may load the output
    if {($entry eq "" && ($loads != 0 || $ports != 1)) || ($entry ne "" && ($loads != 1 || $ports != 0))} break
    set entry [$inst findITerm A]
    set net [$entry getNet]
  }
  if {$entry eq ""} {
    error "scan order: $port is not driven through a buffer of its own"
  }
  # Inverters between the flop and the entry
  set inverters 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} break
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "scan order: $master between the last flop and $port"
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
  list $entry $inverters
}

proc leaf_net {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc is_head {inst} {
  foreach pattern $::env(SCAN_HEAD_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc link_length {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc chain_figures {order} {
  set crossings 0
  set length 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[leaf_net $previous] ne [leaf_net $next]} {
      incr crossings
    }
    incr length [link_length $previous $next]
  }
  list $crossings $length
}

set register_chain [expr {$::env(SCAN_CHAINS) - 1}]
set path_buffers {}
set totals [dict create before_crossings 0 after_crossings 0 before_length 0 after_length 0]
set report [open [file rootname $::env(OUTPUT_DB)].chains w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port "scan_out\[$chain\]"

  # Present order
  set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set net $feed
  while 1 {
    lassign [scan_loads $net] found visited
    lappend path_buffers {*}$visited
    if {[llength $found] != 1} {
      error "scan chain $chain: stage [expr {[llength $order] + 1}] reaches [llength $found] scan inputs or outputs"
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} break
    lappend order $target
    set net [[$target findITerm QN] getNet]
  }
  if {[$target getName] ne $port} {
    error "scan chain $chain ends at [$target getName]"
  }
  set first_feed [[[lindex $order 0] findITerm SI] getNet]
  lassign [tail_entry $port] tail tail_inverters

  # New order: heads first, then the flops grouped by leaf net
  set heads {}
  set groups [dict create]
  foreach inst $order {
    if {[is_head $inst]} {
      lappend heads $inst
    } else {
      dict lappend groups [leaf_net $inst] $inst
    }
  }
  set new_order $heads
  dict for {leaf members} $groups {
    lappend new_order {*}$members
  }

  # Stitch
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $first_feed
  foreach inst $new_order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  if {$tail_inverters % 2} {
    # The way kept an odd number of inverters, which the new last stage
    # gets as one inverter of its own beside the entry.
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_tail_inv_$chain]
    set location [[$tail getInst] getLocation]
    $inverter setLocation [lindex $location 0] [lindex $location 1]
    $inverter setPlacementStatus PLACED
    set inverted [odb::dbNet_create $block scan_tail_$chain]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    set net $inverted
  }
  $tail connect $net

  lassign [chain_figures $order] before_crossings before_length
  lassign [chain_figures $new_order] after_crossings after_length
  foreach {key value} [list before_crossings $before_crossings after_crossings $after_crossings \
    before_length $before_length after_length $after_length] {
    dict incr totals $key $value
  }
  puts [format "scan order: chain %d, %d flops on %d leaf nets, steps between leaf nets %d -> %d, length %.0f -> %.0f um" \
    $chain [llength $new_order] [dict size $groups] $before_crossings $after_crossings \
    [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
  set first [lindex $new_order 0]
  set last [lindex $new_order end]
  set domain [expr {$chain == $register_chain ? "register" : "core"}]
  puts $report "$chain [llength $new_order] $domain [$first getName] [$last getName]"
}
close $report
puts [format "scan order: steps between leaf nets %d -> %d, chain length %.0f -> %.0f um" \
  [dict get $totals before_crossings] [dict get $totals after_crossings] \
  [expr {double([dict get $totals before_length]) / $dbu}] [expr {double([dict get $totals after_length]) / $dbu}]]

# Buffers of the old scan paths that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $path_buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set path_buffers $kept
}
puts "scan order: $removed buffers removed"
