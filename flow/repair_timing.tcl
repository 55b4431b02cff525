# Setup repair at the slow corner and hold repair at the fast corner, with
# the port budgets of the built tree
set corners {slow fast}
set clock_tree_built 1
set parasitics placement
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_worst_slack -max > $report_dir/cts_slack.rpt
report_tns >> $report_dir/cts_slack.rpt
report_worst_slack -min >> $report_dir/cts_slack.rpt

repair_design
repair_timing -setup -setup_margin $::env(PREROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

source [file dirname [info script]]/save.tcl
