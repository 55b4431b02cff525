# ECO on release 1.3's final database: STATUS bit 0 from three spare gates
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/eco_status_busy.rpt w]
fconfigure $report -buffering line

proc pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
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

proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set location [[$iterm getInst] getLocation]
    return $location
  }
  return [list $x $y]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Busy flags
# The registers hold their RTL values, as synthesis maps them, so each QN
# pin gives its flag inverted, and the normalizer is idle where all three
# state bits are low.
set front_idle [pin_net "u_acc.front_busy\$_DFF_P_" QN]
set scan_idle [pin_net "u_seq.scan_busy\$_DFF_P_" QN]
set state_low {}
foreach bit {0 1 2} {
  lappend state_low [pin_net "u_norm.state\[$bit\]\$_DFFE_PP_" QN]
}

# Every reader of front_busy is STATUS bit 0, but for the scan chain's next
# flop, which keeps the flop's own value.
set status_loads {}
foreach iterm [$front_idle getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SI"} continue
  lappend status_loads $iterm
}
if {[llength $status_loads] == 0} {
  error "eco: front_busy has no reader"
}
foreach iterm $status_loads {
  puts $report "reader of front_busy: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spares
# A gate is taken from the cluster nearest the pins that it joins. A spare
# is free while every input is on its own tie net.
set used {}
proc free_spare {kind points} {
  global block used dbu
  lassign [centre $points] centre_x centre_y
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_${kind}_*" $name] || [string match *_tie $name]} continue
    if {[lsearch -exact $used $name] >= 0} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${name}_low"} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind"
  }
  lappend used [$best getName]
  return $best
}

# A spare's inputs leave its tie net, whose wire goes with them, and join
# the given nets in pin order; its output drives a new net.
set touched {}
set ties {}
proc join_spare {inst inputs output} {
  global block touched ties report dbu
  set name [$inst getName]
  set tie_net [$block findNet ${name}_low]
  if {[$tie_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$tie_net getWire]
  }
  lappend ties $tie_net
  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $name has [llength $pins] inputs, not [llength $inputs]"
  }
  foreach iterm $pins net $inputs {
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts $report [format "%s (%s) at %.3f %.3f: %s -> %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [join [lmap net $inputs {$net getName}] ", "] [$output getName]]
}

# The new gates
# norm_busy = NAND3 of the state bits' QN, front or scan busy = NAND2 of
# the two flags' QN, and NOR2 of both gives bit 0 inverted, which takes the
# place of front_busy's QN at its readers.
set state_points {}
foreach bit {0 1 2} {
  lappend state_points [[[$block findInst "u_norm.state\[$bit\]\$_DFFE_PP_"] findITerm QN] getAvgXY]
}
set state_points [lmap point $state_points {lrange $point 1 2}]
set norm_gate [free_spare nand3x1 $state_points]
set flag_points [list [point_of [[$block findInst "u_acc.front_busy\$_DFF_P_"] findITerm QN]] \
  [point_of [[$block findInst "u_seq.scan_busy\$_DFF_P_"] findITerm QN]]]
set flag_gate [free_spare nand2x1 $flag_points]
set status_points [lmap iterm $status_loads {point_of $iterm}]
lappend status_points [$norm_gate getLocation] [$flag_gate getLocation]
set status_gate [free_spare nor2x1 $status_points]

set norm_busy [new_net u_regs.eco_norm_busy]
set front_scan_busy [new_net u_regs.eco_front_scan_busy]
set ue_idle [new_net u_regs.eco_ue_idle]
join_spare $norm_gate $state_low $norm_busy
join_spare $flag_gate [list $front_idle $scan_idle] $front_scan_busy
join_spare $status_gate [list $norm_busy $front_scan_busy] $ue_idle
foreach iterm $status_loads {
  $iterm disconnect
  $iterm connect $ue_idle
}
lappend touched $front_idle $ue_idle

# Nets for the router, with their old wires gone. The tie nets keep only
# their tie cells and need no wire.
set names {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts $report "nets to route: [llength $names]"
puts $report "tie nets left without a wire: [llength $ties]"
close $report

set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [join $names \n]
close $nets_file
file copy -force $::env(START_CHAINS) $::env(ECO_CHAINS)

source [file dirname [info script]]/save.tcl
