# Global route on M2 to M7, then repair on the routes' parasitics
set corners {slow fast}
set clock_tree_built 1
set parasitics placement
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# Verbose routes print the congestion table by layer, which the make rule
# reads into the overflow report.
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/global_route_slack.rpt
report_tns >> $report_dir/global_route_slack.rpt
report_worst_slack -min >> $report_dir/global_route_slack.rpt

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(PREROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $report_dir/global_route_slack.rpt
report_tns >> $report_dir/global_route_slack.rpt
report_worst_slack -min >> $report_dir/global_route_slack.rpt
report_wire_length -summary -global_route > $report_dir/global_route_wire.rpt

# The technology LEF of the kit states no antenna rules, so this finds
# nothing today, and stays to catch a kit that does.
check_antennas -report_file $report_dir/antenna.rpt

source [file dirname [info script]]/save.tcl
