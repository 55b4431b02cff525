# ECO on the routed database: hold buffers that setup cannot afford
#
# Hold repair pads paths against the clock arrivals of its time: after the
# tree, on the global routes and on the extracted routes. The router's tree
# repair then moves arrivals again, and a path into a register that now
# arrives earlier keeps padding that it no longer needs, while the setup
# repair on the extracted routes does not take hold buffers out. This stage
# takes such buffers off the paths that miss setup at SS, one at a time,
# where every hold path through the buffer keeps the hold margin at every
# corner after the buffer's delay is taken off, and routes the changed nets
# again.
set corners {slow fast typical}
set clock_tree_built 1
set parasitics extracted
source [file dirname [info script]]/load.tcl

set setup_target $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
# Delay of a hold buffer at each corner, taken high, so that the check before
# a removal holds whatever its load: BUFx2 and BUFx4 give up to 32 ps at SS,
# 21 at TT and 13 at FF on the paths of this block.
set buffer_delay [dict create slow 45 typical 30 fast 20]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/eco.rpt w]

proc worst_setup {} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco: no setup path"
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold slack of the worst hold path through a pin at one corner; an empty
# string where no constrained path goes through it
proc hold_slack_through {pin corner} {
  set paths [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# A hold buffer on the path may go if each corner keeps the margin
proc removable {name} {
  global buffer_delay hold_margin
  set pin [get_pins -quiet $name/Y]
  if {[llength $pin] != 1} {
    return 0
  }
  foreach corner [dict keys $buffer_delay] {
    set slack [hold_slack_through $pin $corner]
    if {$slack eq "" || $slack - [dict get $buffer_delay $corner] < $hold_margin} {
      return 0
    }
  }
  return 1
}

set before_setup [worst_setup]
puts $report "worst setup at SS before: [format %.1f $before_setup] ps"
set misses [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
puts $report "endpoints under 0 ps of setup at SS before: [llength $misses]"

global_route -start_incremental
set removed {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  set changed 0
  foreach path $ends {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
      set name [get_full_name $inst]
      if {![regexp {^hold\d+$} $name] || [get_property $pin direction] ne "output"} continue
      if {[removable $name]} {
        set master [get_property $inst ref_name]
        # remove_buffers with an empty list takes out every buffer
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL"} {
          error "eco: no instance $name"
        }
        set nets {}
        foreach iterm [$db_inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
          }
        }
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} {
          # The repair keeps some buffers, such as one on a port's net
          puts $report "pass $pass: $name ($master) was kept by remove_buffers"
          continue
        }
        # The net that stays takes the loads: its old wire goes, and it is
        # routed again.
        foreach net_name $nets {
          set net [$block findNet $net_name]
          if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        lappend removed $name
        incr changed
        puts $report [format "pass %d: removed %s (%s) on the path to %s, setup %.1f ps" \
          $pass $name $master $end $slack]
        break
      }
    }
  }
  if {$changed == 0} break
}
global_route -end_incremental
puts $report "hold buffers removed: [llength $removed]"

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts $report "worst setup at SS after: [format %.1f [worst_setup]] ps"
set misses [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
puts $report "endpoints under 0 ps of setup at SS after: [llength $misses]"
foreach corner {slow fast typical} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  puts $report "worst hold at $corner after: [format %.1f [get_property [lindex $paths 0] slack]] ps"
}
close $report

source [file dirname [info script]]/save.tcl
