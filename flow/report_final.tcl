# Timing and clocks of the final database on extracted parasitics, in the
# mode of the SDC given and at one corner. Each corner has a session of its
# own, as sign-off has, since several corners in one session mix their clock
# latencies. Extraction drops the router's patches, so it runs only here, on
# the database saved before.
set corners [list $::env(REPORT_CORNER)]
set clock_tree_built 1
set parasitics extracted
set report_mode 1
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
set prefix $::env(REPORT_PREFIX)_$::env(REPORT_CORNER)
file mkdir $report_dir

set summary [open $report_dir/$::env(REPORT_PREFIX)_summary.rpt a]
foreach side {max min} {
  puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $::env(REPORT_CORNER) \
    [dict get {max setup min hold} $side] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report_dir/${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/${prefix}_unconstrained.rpt

# Clock trees: skew, insertion delay and the slowest clock pin edge
set clocks [open $report_dir/${prefix}_clocks.rpt w]
with_output_to_variable skew {report_clock_skew}
with_output_to_variable latency {report_clock_latency}
puts $clocks "$skew\n$latency"
foreach clock [all_clocks] {
  set worst 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $clocks [format "%s clock pin slew at most %.1f ps" [get_name $clock] $worst]
}
close $clocks
