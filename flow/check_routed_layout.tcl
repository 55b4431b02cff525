# Layout figures of the final database for the routed-design gate
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/routed_layout.rpt w]

# Placement
# check_placement writes its report only when it finds a fault, and stops
# with an error then. A stop without a report is written as a figure that
# the gate cannot read, so it fails.
set placement_file $report_dir/routed_placement.rpt
file delete $placement_file
set stopped [catch {check_placement -verbose -report_file_name $placement_file} message]
set faults 0
if {[file exists $placement_file]} {
  set source [open $placement_file]
  set faults [regexp -all {"shape"} [read $source]]
  close $source
}
if {$stopped && !$faults} {
  set faults "unknown, check_placement stopped: $message"
}
puts $report "placement_faults $faults"

# Supply pins of every instance, and the grid of each supply net
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "supply_pins $supply_pins"
puts $report "supply_pins_unconnected [llength $unconnected]"
foreach pin [lrange $unconnected 0 19] {
  puts $report "supply_pin_unconnected $pin"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set grid_file $report_dir/routed_grid_[$net getName].rpt
  set open [catch {check_power_grid -net [$net getName] -error_file $grid_file}]
  puts $report "supply_grid_[$net getName] [expr {$open ? {open} : {connected}}]"
}

# Routing: nets without wires, opens and the router's own rule check
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report "signal_nets $signal_nets"
puts $report "unrouted_nets [llength $unrouted]"
foreach net [lrange $unrouted 0 19] {
  puts $report "unrouted_net $net"
}
with_output_to_variable wiring {set faults [check_wiring -verbose]}
set opens [regexp -all -inline -line {^Open \S+} $wiring]
puts $report "wiring_faults $faults"
puts $report "wiring_opens [llength $opens]"
foreach open [lrange $opens 0 19] {
  puts $report "wiring_open [lindex $open 1]"
}
drt::check_drc -output_file $report_dir/routed_drc.rpt -marker_name routed_check
puts $report "drc_violations [[$block findMarkerCategory routed_check] getMarkerCount]"
close $report
