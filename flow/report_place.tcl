# Timing, area and Vt mix of the placed design at the slow corner
source [file dirname [info script]]/load.tcl
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

report_worst_slack -max > $report_dir/place_slack.rpt
report_wns >> $report_dir/place_slack.rpt
report_tns >> $report_dir/place_slack.rpt
report_worst_slack -min >> $report_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt
report_design_area > $report_dir/place_area.rpt

# Cells by Vt, with the clock gates and flops counted apart
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
}
set vt_report [open $report_dir/place_vt.rpt w]
dict for {vt count} $counts {
  puts $vt_report "$vt $count"
}
close $vt_report
