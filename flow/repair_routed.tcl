# Setup and hold repair on extracted parasitics, routed again
set corners {slow fast}
set clock_tree_built 1
set parasitics extracted
source [file dirname [info script]]/load.tcl

# The routed clock trees spread wider than the tree builder's estimate,
# which the port budgets of the SDC do not allow for, so the trees are evened
# out first, on their extracted wires.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# The routes differ from the estimates that the earlier repairs went by, by
# tens of picoseconds in setup and in hold, so a last repair runs on the
# extracted routes and routes its changes again.
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# The repairs route their changes in rounds that can end with a few
# violations left, and a further call goes on from those wires.
detailed_route -output_drc $report_dir/repair_routed_drc.rpt

source [file dirname [info script]]/save.tcl
