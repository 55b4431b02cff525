# Port timing of the hand-off views at one corner and mode, either of the
# routed netlist on its parasitics (flat) or of the timing model in a wrapper
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set side $::env(COMPARE_SIDE)
set drive $::env(COMPARE_DRIVE)
set work [file dirname $::env(COMPARE_REPORT)]
set_thread_count $::env(NUM_THREADS)
file mkdir $work

# Boundary constraints
# The mode's SDC, with every port budget counted from the clock at the
# block's own pin: the model's arcs start there, while the SDC counts from
# the register nearest the mean arrival, which only the netlist has. The
# uncertainties are left out, so that the required times at the ports are
# the arcs themselves. The bound on the raw resets ignores the clock latency,
# which no Liberty arc can express, so the resets are timed as plain inputs
# of their clock here. The ideal variant also drops the driving cells, as the
# model was written without them.
set boundary $work/boundary_${mode}_$drive.sdc
set source [open $::env(COMPARE_SDC)]
set target [open $boundary w]
puts $target "proc at_mean_arrival {clock} {list -clock \$clock}"
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(source\s|set_clock_uncertainty)} $line]} continue
  if {[regexp {^\s*set_max_delay .*-from \[get_ports} $line]} continue
  if {$drive eq "ideal" && [regexp {^\s*set_driving_cell} $line]} continue
  puts $target $line
}
close $source
close $target

# Libraries of the corner
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt $::env(VT_LIST) {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef

switch $side {
  flat {
    foreach vt $::env(VT_LIST) {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $out/$design.v
    link_design $design
    read_spef $out/${design}_$corner.spef
  }
  model {
    # Wrapper of the model cell, one port for each pin of the abstract
    read_lef $out/$design.lef
    read_liberty $::env(COMPARE_LIB)
    set master [[ord::get_db] findMaster $design]
    set buses [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
        dict set buses $base [list $direction $width]
      } else {
        dict set buses $name [list $direction 0]
      }
    }
    set wrapper [open $work/wrapper.v w]
    puts $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name spec} $buses {
      lassign $spec direction width
      puts $wrapper [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
    puts $wrapper "  $design block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/wrapper.v
    link_design ${design}_wrapper
  }
  default {
    error "model_timing: no side $side"
  }
}

set clock_tree_built 1
read_sdc $boundary
set_propagated_clock [all_clocks]

# Arcs at each port
# Inputs: the setup arc is the clock period less the required time at the
# port, the hold arc the early required time. An input of both clocks is
# counted against the shorter period. Outputs: the clock-to-output
# times are the arrivals. A port without a path gets a dash.
proc time_or_dash {value} {
  expr {$value eq "" || abs($value) > 1e20 ? "-" : [format %.2f $value]}
}
set report [open $::env(COMPARE_REPORT) w]
puts $report "# $side $mode $corner $drive"
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_full_name [get_property $clock sources]]
}
foreach port [all_inputs] {
  if {[get_full_name $port] in $sources} continue
  set periods [lmap clock [get_property $port clock_domains] {get_property $clock period}]
  set period [expr {[llength $periods] ? [tcl::mathfunc::min {*}$periods] : ""}]
  set required [get_property $port required_max]
  set setup [expr {$period eq "" || $required eq "" || abs($required) > 1e20 ? "" : $period - $required}]
  puts $report "input [get_full_name $port] [time_or_dash $setup] [time_or_dash [get_property $port required_min]]"
}
foreach port [all_outputs] {
  puts $report "output [get_full_name $port] [time_or_dash [get_property $port arrival_max]] [time_or_dash [get_property $port arrival_min]]"
}

# Clock insertion delay, without derates, since the model's clock tree arcs
# carry none
unset_timing_derate
foreach clock [all_clocks] {
  with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 2}
  set found [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text]
  if {[llength $found] != 6} {
    error "model_timing: no rise and fall latency of [get_name $clock] in: $text"
  }
  lassign $found -> rise_min rise_max -> fall_min fall_max
  puts $report "clock [get_name $clock] $rise_max $rise_min"
}
close $report
