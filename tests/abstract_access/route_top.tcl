# The block's abstract in a top level of its own, with the router's pin
# access and one routed net from each block pin to a port of the top
set platform $::env(PLATFORM_DIR)
set out $::env(ACCESS_DIR)
set_thread_count $::env(NUM_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT_LEF)
read_def $out/top.def
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set instance [$block findInst u_block]

# Pin access. The router stops at a pin without any access point and then
# keeps none, so that case is reported with its message, and its log names
# the pins.
set report [open $::env(ACCESS_REPORT) w]
if {[catch {pin_access} message]} {
  puts $report "FAIL  pin access stopped: $message"
  close $report
  error "abstract access: pin access stopped: $message"
}

set total 0
set unreached {}
foreach iterm [$instance getITerms] {
  if {[$iterm getNet] eq "NULL"} continue
  incr total
  if {[llength [$iterm getPrefAccessPoints]] == 0} {
    lappend unreached [[$iterm getMTerm] getName]
  }
}
set passed [expr {$total > 0 && [llength $unreached] == 0}]
set line [format "%s  block pins with an access point: %d of %d%s" [expr {$passed ? "PASS" : "FAIL"}] \
  [expr {$total - [llength $unreached]}] $total [expr {$passed ? "" : " [lrange $unreached 0 4]"}]]
puts $report $line
puts $line
if {!$passed} {
  close $report
  error "abstract access: [llength $unreached] block pins without an access point"
}

# Routes from each pin to its port
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set drc [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set line [format "%s  nets routed from the block to the top: %d of %d%s, %d violations" \
  [expr {[llength $unrouted] == 0 && $violations == 0 ? "PASS" : "FAIL"}] \
  [expr {[llength [$block getNets]] - [llength $unrouted]}] [llength [$block getNets]] \
  [expr {[llength $unrouted] ? " [lrange $unrouted 0 4]" : ""}] $violations]
puts $report $line
puts $line
close $report
if {[llength $unrouted] > 0 || $violations > 0} {
  error "abstract access: [llength $unrouted] nets unrouted, $violations violations"
}
