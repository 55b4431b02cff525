# Detailed route
set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

source [file dirname [info script]]/save.tcl
