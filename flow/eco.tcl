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
# again. Before that, a clock gate whose enable misses setup takes its LVT
# twin.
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

# A clock gate whose enable misses setup takes its LVT twin, whose enable
# setup at SS is about 17 ps shorter than the RVT gate's; the twins share
# their footprint and pins, so no wire changes.
set swapped 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
  -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
  set master [get_property $inst ref_name]
  if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> size]} continue
  set db_inst [$block findInst [get_full_name $inst]]
  set twin [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if {$db_inst eq "NULL" || $twin eq "NULL"} {
    error "eco: no LVT twin for [get_full_name $inst]"
  }
  $db_inst swapMaster $twin
  incr swapped
  puts $report [format "clock gate %s: %s to %s, setup %.1f ps" [get_full_name $inst] $master \
    [$twin getName] [get_property $path slack]]
}
puts $report "clock gates swapped to LVT: $swapped"

global_route -start_incremental

# A clock gate is clocked ahead of its registers by the depth of its own
# branch of the tree, which a path from an input port to its enable loses.
# Where such an enable still misses setup, the clock buffer that drives the
# gate is made smaller, so that the gate and its registers are clocked a
# little later: of the sizes under which the register arrivals of the
# clock still spread over no more than CTS_MAX_SKEW, the first that closes
# every gate enable on the net is kept, or else the one with the most enable
# slack. The step's measure of the spread read 2 ps under the clock report's
# on the release layout before this margin (late arrivals of the registers
# scaled back by the derate, and a routed repair after it), so it keeps 2 ps
# below the setting. The smaller cell fits where the larger one stood.
proc register_spread {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  # Late derated arrivals, taken back to nominal
  return [expr {([lindex $arrivals end] - [lindex $arrivals 0]) / 1.05}]
}

proc enable_slack {gates} {
  set worst 1e9
  foreach gate $gates {
    set slack [get_property [get_pins $gate/ENA] slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set skew_limit [expr {$::env(CTS_MAX_SKEW) - 2.0}]
set buffer_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set resized 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
  -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
  if {![string match ICG* [get_property $inst ref_name]]} continue
  set gate [$block findInst [get_full_name $inst]]
  set clock_net [[$gate findITerm CLK] getNet]
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt]} continue
  if {[lsearch $buffer_sizes $size] < 0} continue
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match ICG* [[$sink getMaster] getName]]} {
      lappend gates [$sink getName]
    }
  }
  set clock [get_name [get_property $path endpoint_clock]]
  set original [$driver getMaster]
  set before [enable_slack $gates]
  set kept $original
  set best $before
  foreach smaller [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
    set master [[ord::get_db] findMaster ${smaller}_ASAP7_75t_$vt]
    if {$master eq "NULL"} continue
    $driver swapMaster $master
    set spread [register_spread $clock]
    set slack [enable_slack $gates]
    puts $report [format "  %s as %s: enable slack %.1f ps, %s spread %.1f ps" [$driver getName] $smaller \
      $slack $clock $spread]
    if {$spread <= $skew_limit && $slack > $best} {
      set kept $master
      set best $slack
    }
    if {$best >= $setup_target} break
  }
  $driver swapMaster $kept
  if {$kept ne $original} {
    incr resized
    foreach net [list [[$driver findITerm A] getNet] $clock_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $report [format "clock buffer %s before %s: %s to %s, enable slack %.1f to %.1f ps, %s spread %.1f ps" \
    [$driver getName] [join $gates ", "] [$original getName] [$kept getName] $before [enable_slack $gates] \
    $clock [register_spread $clock]]
}
puts $report "clock buffers made smaller: $resized"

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

# What still misses by a little goes back to the routed repair once more
if {[worst_setup] < $setup_target} {
  puts $report [format "worst setup at SS after the ECO's route: %.1f ps; routed repair again" [worst_setup]]
  repair_routed_timing -rounds 2 -setup_margin [expr {$setup_target + 2}] -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
puts $report "worst setup at SS after: [format %.1f [worst_setup]] ps"
set misses [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
puts $report "endpoints under 0 ps of setup at SS after: [llength $misses]"
foreach corner {slow fast typical} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  puts $report "worst hold at $corner after: [format %.1f [get_property [lindex $paths 0] slack]] ps"
}
close $report

source [file dirname [info script]]/save.tcl
