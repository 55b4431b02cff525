# ECO on release 1.3: timing on the new wires, spares kept
set corners {slow fast typical}
set clock_tree_built 1
set parasitics extracted
source [file dirname [info script]]/load.tcl

set report [open $::env(REPORT_DIR)/eco_status_busy_timing.rpt w]
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "after: worst hold at %s %.1f ps to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $report [format "after: worst setup at slow %.1f ps to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]

# Paths through the new nets
foreach name {u_regs.eco_norm_busy u_regs.eco_front_scan_busy u_regs.eco_ue_idle} {
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $name] \
      -group_path_count 1] 0]
    if {$path eq ""} {
      error "eco: no $delay path through $name"
    }
    puts $report [format "after: %s %s slack at %s %.1f ps to %s" $name $delay $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -corner slow -through [get_nets u_regs.eco_ue_idle] -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORT_DIR)/eco_status_busy_path.rpt
report_check_types -max_slew -max_capacitance -violators

# Spares stay out of later repairs
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts $report "spare cells kept from repair: $spares"
close $report

source [file dirname [info script]]/save.tcl
