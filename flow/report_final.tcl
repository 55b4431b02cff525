# Timing, clocks, wires and router checks of the final database, on
# extracted parasitics, in the mode of the SDC given
set corners {slow fast typical}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
set prefix $::env(REPORT_PREFIX)
file mkdir $report_dir

# The database is saved already: extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Setup at the slow corner, hold at the fast corner
set summary [open $report_dir/${prefix}_summary.rpt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [dict get {max setup min hold} $side] [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report_dir/${prefix}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/${prefix}_hold.rpt
report_tns -max > $report_dir/${prefix}_tns.rpt
report_tns -min >> $report_dir/${prefix}_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/${prefix}_unconstrained.rpt

# Clock trees: skew, insertion delay and the slowest clock pin edge at each corner
set clocks [open $report_dir/${prefix}_clocks.rpt w]
foreach corner {slow fast typical} {
  with_output_to_variable skew {report_clock_skew -corner $corner}
  with_output_to_variable latency {report_clock_latency -corner $corner}
  puts $clocks "== $corner\n$skew\n$latency"
  foreach clock [all_clocks] {
    set worst 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      with_output_to_variable text {report_slews -corner $corner $pin}
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]] {
        set worst [expr {max($worst, $value)}]
      }
    }
    puts $clocks [format "%s %s clock pin slew at most %.1f ps" $corner [get_name $clock] $worst]
  }
}
close $clocks
