# Detailed route
set corners {slow fast}
set clock_tree_built 1
set parasitics global_routing
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

source [file dirname [info script]]/save.tcl
