# Final database: supplies joined, scan chains traced, netlist and DEF written
set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
global_connect

# Scan chains as the final netlist has them
# Each chain is followed from its scan input through buffers and inverters
# to the next SI pin, until it reaches its scan output. Its length must be
# what the stitch recorded, and the parity of the inverters on the way even.
proc next_stage {net} {
  set found {}
  set inverted 0
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        # The repairs may take a clock inverter (CKINVDC) for data too
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

set recorded [dict create]
set stitched [open $::env(SCAN_CHAINS_FILE)]
while {[gets $stitched line] >= 0} {
  dict set recorded [lindex $line 0] [lindex $line 1]
}
close $stitched

set report [open [file rootname $::env(OUTPUT_DB)].chains w]
dict for {chain length} $recorded {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while 1 {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      error "scan chain $chain: stage [expr {$count + 1}] reaches [llength $found] scan inputs or outputs"
    }
    lassign [lindex $found 0] kind target parity
    if {$parity} {
      error "scan chain $chain: an odd number of inverters ahead of stage [expr {$count + 1}]"
    }
    if {$kind eq "port" || $count > $length} break
    incr count
    set net [[$target findITerm QN] getNet]
  }
  if {$target ne "scan_out\[$chain\]" || $count != $length} {
    error "scan chain $chain ends at $target after $count flops; the stitch made $length"
  }
  puts $report "$chain $count"
}
close $report
puts "final: [dict size $recorded] scan chains traced"

source [file dirname [info script]]/save.tcl
write_verilog [file rootname $::env(OUTPUT_DB)].v

# Layout figures
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
report_design_area > $report_dir/final_area.rpt
report_wire_length -summary -detailed_route > $report_dir/final_wire.rpt
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "SRAM" : [lindex [split [$master getName] _] 0]}]
  regsub {x[0-9p]+[A-Za-z]*$} $kind {} kind
  dict incr counts $kind
}
set area_report [open $report_dir/final_area.rpt a]
dict for {kind count} [lsort -stride 2 -index 0 $counts] {
  puts $area_report "$kind $count"
}
close $area_report
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
