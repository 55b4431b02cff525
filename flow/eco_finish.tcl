# ECO on release 1.2: timing on the new wires, spares kept, fill
set corners {slow fast typical}
set clock_tree_built 1
set parasitics extracted
source [file dirname [info script]]/load.tcl

set report [open $::env(REPORT_DIR)/eco_spare_cells_timing.rpt w]
foreach corner $corners {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "after: worst hold at %s %.1f ps to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $report [format "after: worst setup at slow %.1f ps to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through [get_pins port_buffer_reg_wdata_2/Y] \
    -group_path_count 1] 0]
  puts $report [format "after: reg_wdata\[2\] %s slack at %s %.1f ps" $delay $corner [get_property $path slack]]
}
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

# Fill, as the flow's fill stage does it
set fill_cells {}
foreach vt $::env(VT_LIST) {
  foreach size $::env(DECAP_SIZES) {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
foreach vt $::env(VT_LIST) {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

source [file dirname [info script]]/save.tcl
