# Timing figures of the final database for the routed-design gate, one mode and corner
set corners [list $::env(REPORT_CORNER)]
set clock_tree_built 1
set parasitics extracted
set report_mode 1
source [file dirname [info script]]/load.tcl

set report [open $::env(ROUTED_TIMING_REPORT) w]
puts $report "mode $::env(REPORT_MODE)"
puts $report "corner $::env(REPORT_CORNER)"
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  puts $report [format "%s_worst_slack_ps %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $report [format "%s_tns_ps %.1f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# check_setup prints only a warning with the count, and nothing when all is
# constrained. Text that it prints without a count is kept as an unknown
# figure, which the gate refuses.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set count 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> found]} {
  set count $found
} elseif {[string trim $text] ne ""} {
  set count unknown
}
puts $report "unconstrained_endpoints $count"
foreach line [lrange [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] 0 19] {
  puts $report "unconstrained_endpoint [string trim $line]"
}
close $report
