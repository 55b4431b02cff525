# ECO on the routed database: clock spread, port-fed clock gates, hold
# buffers that setup cannot afford, wandering paths and slew
#
# The steps, in order, each written below with its reason:
#  1. the clock's sinks are brought within CTS_MAX_SKEW less 2 ps at every
#     corner by giving clock buffers on the early branches their RVT twins;
#  2. a clock gate whose enable misses setup takes its LVT twin;
#  3. the clock buffer in front of such a gate takes its RVT twin where the
#     spread allows it and the enable gains;
#  4. hold buffers come off paths that miss setup at SS, where every hold
#     path through them keeps the margin without them;
#  5. runs of gates on paths that still miss are pulled onto the straight
#     line between their ends;
#  6. slew and capacitance are repaired with 10 % in hand;
#  7. the changed nets are routed and extracted, and a routed repair runs if
#     setup still misses the stage's aim;
#  8. step 1 runs again on the final wires, each twin kept only if setup
#     holds against the mean arrival that it moves.
# Twins of another threshold voltage share footprint and pins, so steps 1 to
# 3 and 8 change no wire. After the clock edits the SDC is read again, since
# it picks the port budgets' reference register when it is read.
set corners {slow fast typical}
set clock_tree_built 1
set parasitics extracted
source [file dirname [info script]]/load.tcl

# The stage aims 6 ps above the flow's setup margin: the sign-off command
# times the port budgets against the register that it finds nearest the mean
# clock arrival on its own extraction, which read the release's port paths
# 2 to 5 ps worse than the flow's final session did.
set setup_target [expr {$::env(SETUP_SLACK_MARGIN) + 6.0}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
# Delay of a hold buffer at each corner, taken high, so that the check before
# a removal holds whatever its load: BUFx2 and BUFx4 give up to 32 ps at SS,
# 21 at TT and 13 at FF on the paths of this block.
set buffer_delay [dict create slow 45 typical 30 fast 20]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/eco.rpt w]
fconfigure $report -buffering line

proc worst_setup {} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco: no setup path"
  }
  return [get_property [lindex $paths 0] slack]
}

# The SDC picks the register nearest the mean clock arrival as the port
# budgets' reference when it is read, so after the clock edits it is read
# again, or the port paths are judged against the old mean. On the
# release's routed database three RVT twins on early branches moved that
# reference by 2.7 ps.
proc reread_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_false_path -from [get_ports $::env(SCAN_ENABLE_PORT)]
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


# Arrival of each register clock pin at one corner, as the clock report
# takes it: midway between the early and the late arrival, which takes the
# derates back out. The sinks are the flops' clock pins and the SRAMs'.
proc clock_sinks {clock} {
  global block
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  set names [lmap pin $pins {get_full_name $pin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact $names [get_full_name $pin]] < 0 \
        && [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc sink_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    sta::redirect_string_begin
    sta::report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "eco: no rising clock arrival at [get_full_name $pin] ($corner): $text"
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

# Spread of the clock's sinks at each corner: a dict of corner to
# {spread first_pin last_pin}
proc sink_spreads {pins {only ""}} {
  global corners
  set result [dict create]
  foreach corner [expr {$only eq "" ? $corners : $only}] {
    set arrivals [sink_arrivals $pins $corner]
    dict set result $corner [list [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] \
      [lindex $arrivals 0 1] [lindex $arrivals end 1]]
  }
  return $result
}

proc worst_spread {spreads} {
  set worst 0.0
  dict for {corner item} $spreads {
    set worst [expr {max($worst, [lindex $item 0])}]
  }
  return $worst
}

proc worst_corner {spreads} {
  set worst ""
  set value -1.0
  dict for {corner item} $spreads {
    if {[lindex $item 0] > $value} {
      set value [lindex $item 0]
      set worst $corner
    }
  }
  return $worst
}

# The clock buffers from the clock's root to a sink, root first; clock gates
# are passed through, not listed
proc clock_buffers_to {pin} {
  global block
  set buffers {}
  set iterm [$block findITerm [get_full_name $pin]]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx} $master]} {
      set buffers [linsert $buffers 0 $inst]
      set iterm [$inst findITerm A]
    } elseif {[regexp {^ICGx} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}

# The twin of a clock buffer in the other threshold voltage, slower (step
# -1: RVT) or faster (step 1: LVT), or NULL; twins share footprint and pins,
# so that the wires stay as they are
proc vt_twin {inst step} {
  if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    return NULL
  }
  set want [expr {$step > 0 ? "L" : "R"}]
  if {$vt eq $want} {
    return NULL
  }
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_$want]
}

set before_setup [worst_setup]
puts $report "worst setup at SS before: [format %.1f $before_setup] ps"
set misses [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
puts $report "endpoints under 0 ps of setup at SS before: [llength $misses]"

global_route -start_incremental

# Clock spread. The router's tree repair evens the routed trees out by its
# own measure, which takes the early and late derates apart; the clock
# report's spread, midway between the two at each corner, can still exceed
# CTS_MAX_SKEW, with a few branches at either end. The aim is a window of
# CTS_MAX_SKEW less 2 ps at each corner, up to the latest sink before the
# step, since the clock buffers are LVT already and only the early branches
# can move; the 2 ps leave room for the routes that the other steps change. Each round gives one clock buffer its twin in the other
# threshold voltage: RVT on the way to one of the earliest sinks, LVT on the
# way to one of the latest, at the corner that spreads widest, and keeps the
# change that most reduces the sum of squares of the arrivals outside the
# window there, provided that the widest spread of all corners does not grow
# and setup at SS loses no more than a picosecond below the stage's aim.
# Ties between branches at either end are thereby worked off one after the
# other. The twins share footprint and pins, so the routed wires stay: an
# ECO that resized the buffers instead and routed their nets again (on the
# release's routed database) ended 4 ps wider than the sizing had left it.
set spread_aim [expr {$::env(CTS_MAX_SKEW) - 2.0}]
set spread_clock $::env(CORE_CLOCK_PORT)
set sinks [clock_sinks $spread_clock]

# Sum of squares outside the window at one corner, and the sinks outside it,
# the furthest first, as {excess pin} with the sign of the side
proc window_excess {corner} {
  global sinks window spread_aim
  set centre [dict get $window $corner]
  set low [expr {$centre - $spread_aim / 2.0}]
  set high [expr {$centre + $spread_aim / 2.0}]
  set sum 0.0
  set outside {}
  foreach item [sink_arrivals $sinks $corner] {
    lassign $item time pin
    if {$time > $high} {
      set sum [expr {$sum + ($time - $high) ** 2}]
      lappend outside [list [expr {$time - $high}] $pin]
    } elseif {$time < $low} {
      set sum [expr {$sum + ($low - $time) ** 2}]
      lappend outside [list [expr {$time - $low}] $pin]
    }
  }
  return [list $sum [lsort -real -decreasing -index 0 [lmap item $outside {list [expr {abs([lindex $item 0])}] [lindex $item 1] [expr {[lindex $item 0] > 0 ? 1 : -1}]}]]]
}

proc even_spread {label guarded} {
  global sinks window spread_aim corners report block setup_target spread_clock
  set window [dict create]
  foreach corner $corners {
    set arrivals [sink_arrivals $sinks $corner]
    dict set window $corner [expr {[lindex $arrivals end 0] - $spread_aim / 2.0}]
  }
  set spreads [sink_spreads $sinks]
  puts $report [format "%s: %s sinks: %d; spread at %s before: %s" $label $spread_clock [llength $sinks] \
    [join $corners ", "] [join [lmap corner $corners {format %.1f [lindex [dict get $spreads $corner] 0]}] ", "]]
  set resized_for_spread {}
  set refused {}
  for {set round 1} {$round <= 30} {incr round} {
    set worst [worst_spread $spreads]
    if {$worst <= $spread_aim} break
    set corner [worst_corner $spreads]
    lassign [window_excess $corner] excess outside
    set setup_floor [expr {min([worst_setup], $setup_target) - 1.0}]
    # The buffers on the way to the sinks furthest out, each leaf branch once
    set candidates {}
    set leaves {}
    foreach item $outside {
      lassign $item distance pin step
      set buffers [clock_buffers_to $pin]
      if {![llength $buffers]} continue
      set leaf [[lindex $buffers end] getName]
      if {[lsearch -exact $leaves $leaf] >= 0} continue
      lappend leaves $leaf
      foreach inst [lrange $buffers end-7 end] {
        set key [list [$inst getName] $step]
        if {[lsearch -exact $candidates $key] < 0 && [lsearch -exact $refused $key] < 0} {
          lappend candidates $key
        }
      }
      if {[llength $leaves] >= 6} break
    }
    set best ""
    set best_excess $excess
    foreach key $candidates {
      lassign $key name step
      set inst [$block findInst $name]
      set master [vt_twin $inst $step]
      if {$master eq "NULL"} continue
      set original [$inst getMaster]
      $inst swapMaster $master
      set trial [lindex [window_excess $corner] 0]
      if {$trial < $best_excess - 0.5 && [worst_setup] >= $setup_floor} {
        set best [list $inst $master $key]
        set best_excess $trial
      }
      $inst swapMaster $original
    }
    if {$best eq ""} {
      puts $report [format "  round %d: no buffer narrows the spread at %s (%.1f ps)" $round $corner $worst]
      break
    }
    lassign $best inst master key
    set from [$inst getMaster]
    $inst swapMaster $master
    set trial_spreads [sink_spreads $sinks]
    if {[worst_spread $trial_spreads] > $worst + 0.05} {
      $inst swapMaster $from
      lappend refused $key
      puts $report [format "  round %d: %s %s to %s refused, widest spread %.1f to %.1f ps" $round [$inst getName] \
        [$from getName] [$master getName] $worst [worst_spread $trial_spreads]]
      continue
    }
    if {$guarded} {
      reread_constraints
      if {[worst_setup] < $setup_floor} {
        puts $report [format "  round %d: %s %s to %s taken back, setup at SS %.1f ps against the new mean arrival" \
          $round [$inst getName] [$from getName] [$master getName] [worst_setup]]
        $inst swapMaster $from
        reread_constraints
        break
      }
    }
    set spreads $trial_spreads
    lappend resized_for_spread $inst
    puts $report [format "  round %d: %s %s to %s; widest spread %.1f to %.1f ps (%s), excess %.0f to %.0f ps2; setup at SS %.1f ps" \
      $round [$inst getName] [$from getName] [$master getName] $worst [worst_spread $spreads] $corner $excess \
      $best_excess [worst_setup]]
  }
  puts $report [format "%s: %s spread at %s after: %s; clock buffers given their other threshold voltage: %d" \
    $label $spread_clock [join $corners ", "] \
    [join [lmap corner $corners {format %.1f [lindex [dict get $spreads $corner] 0]}] ", "] [llength $resized_for_spread]]
}

even_spread "spread before the edits" 0
reread_constraints
puts $report "worst setup at SS against the new mean arrival: [format %.1f [worst_setup]] ps"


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

# A clock gate is clocked ahead of its registers by the depth of its own
# branch of the tree, which a path from an input port to its enable loses.
# Where such an enable, or a register's input, still misses setup, the
# clock buffers on the way to the gate or register take their RVT twins,
# from the end up, so that it is clocked a little later, as long as the
# clock's sinks spread no wider than the aim of the step above or than
# before, the endpoint gains and the worst setup of the block loses nothing.
# The twins share footprint and pins, and the wires stay.
set resized 0
set tried {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
  -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  if {[catch {get_property $end instance} inst] || $inst eq ""} continue
  set end_name [get_full_name $end]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] != 1} continue
  set clock [get_name [get_property $path endpoint_clock]]
  set clock_pins [expr {$clock eq $spread_clock ? $sinks : [clock_sinks $clock]}]
  set buffers [lreverse [clock_buffers_to $clock_pin]]
  foreach driver [lrange $buffers 0 2] {
    if {[lsearch -exact $tried [$driver getName]] >= 0} continue
    lappend tried [$driver getName]
    set twin [vt_twin $driver -1]
    if {$twin eq "NULL"} continue
    set original [$driver getMaster]
    set spread_before [worst_spread [sink_spreads $clock_pins]]
    set slack_before [get_property [get_pins $end_name] slack_max]
    set setup_before [worst_setup]
    $driver swapMaster $twin
    set spread [worst_spread [sink_spreads $clock_pins]]
    set slack [get_property [get_pins $end_name] slack_max]
    set setup [worst_setup]
    set kept [expr {$spread <= max($spread_aim, $spread_before + 0.05) && $slack > $slack_before + 0.5 \
      && $setup >= $setup_before - 0.05}]
    if {$kept} {
      incr resized
    } else {
      $driver swapMaster $original
    }
    puts $report [format "clock buffer %s on the way to %s: %s to %s %s, its slack %.1f to %.1f ps, worst setup %.1f to %.1f ps, %s spread %.1f to %.1f ps" \
      [$driver getName] $end_name [$original getName] [$twin getName] [expr {$kept ? "kept" : "refused"}] \
      $slack_before $slack $setup_before $setup $clock $spread_before $spread]
    if {!$kept || $slack >= $setup_target} break
  }
}
puts $report "clock buffers before late gates and registers given their RVT twin: $resized"
reread_constraints
puts $report "worst setup at SS against the new mean arrival: [format %.1f [worst_setup]] ps"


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
puts $report "hold buffers removed: [llength $removed]"

# Paths that still miss setup, or meet it by less than 10 ps more than the
# aim, and wander: a run of gates on such a path,
# each with one load and with slack to spare on its other inputs, is pulled
# onto the straight line between the fixed cells or ports at the ends of the
# run, evenly spaced. The side inputs then take the longer wires, which their
# slack pays for. Only a run whose wire along the path gets 5 um shorter
# moves; the cells are then placed legally, every other cell held where it
# stands, and their nets are routed again.
set side_slack_floor 40.0
proc pin_point {pin} {
  global block
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc movable_on_path {inst in_pin} {
  global block side_slack_floor
  set db_inst [$block findInst [get_full_name $inst]]
  if {$db_inst eq "NULL" || [$db_inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set master [$db_inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    return 0
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
  if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $outputs]]]} {
    return 0
  }
  # Port buffers stay at their ports
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
      return 0
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {$pin eq $in_pin} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $side_slack_floor} {
      return 0
    }
  }
  return 1
}

set straightened {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max [expr {$setup_target + 10.0}] \
  -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  # The path as a list of {instance input_pin} stages, ports and registers
  # as fixed anchors
  set stages {}
  set points [get_property $path points]
  for {set i 0} {$i < [llength $points]} {incr i} {
    set pin [get_property [lindex $points $i] pin]
    if {[get_property $pin direction] ne "input" || [catch {get_property $pin instance} inst] || $inst eq ""} continue
    lappend stages [list $inst $pin]
  }
  set start_pin [get_property [lindex $points 0] pin]
  set anchor [pin_point $start_pin]
  set run {}
  foreach stage [concat $stages [list {}]] {
    if {$stage ne "" && [movable_on_path {*}$stage] && [lsearch -exact $straightened [get_full_name [lindex $stage 0]]] < 0} {
      lappend run [lindex $stage 0]
      continue
    }
    set end_point [expr {$stage eq "" ? "" : [pin_point [lindex $stage 1]]}]
    if {[llength $run] && $anchor ne "" && $end_point ne ""} {
      # Length along the run before and after the move
      set before 0
      set previous $anchor
      foreach inst $run {
        set here [pin_point [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]]
        set before [expr {$before + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
      }
      set before [expr {$before + abs([lindex $end_point 0] - [lindex $previous 0]) + abs([lindex $end_point 1] - [lindex $previous 1])}]
      set after [expr {abs([lindex $end_point 0] - [lindex $anchor 0]) + abs([lindex $end_point 1] - [lindex $anchor 1])}]
      if {$before - $after > 5.0 * $dbu} {
        set count [llength $run]
        set index 0
        foreach inst $run {
          incr index
          set db_inst [$block findInst [get_full_name $inst]]
          set box [$db_inst getBBox]
          set x [expr {round([lindex $anchor 0] + ([lindex $end_point 0] - [lindex $anchor 0]) * $index / ($count + 1.0) - [$box getDX] / 2.0)}]
          set y [expr {round([lindex $anchor 1] + ([lindex $end_point 1] - [lindex $anchor 1]) * $index / ($count + 1.0) - [$box getDY] / 2.0)}]
          $db_inst setLocation $x $y
          lappend straightened [get_full_name $inst]
        }
        puts $report [format "straightened %s on the path to %s (%.1f ps): %.1f to %.1f um" [join [lmap inst $run {get_full_name $inst}] ", "] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack] [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
      }
    }
    set run {}
    if {$stage ne ""} {
      set anchor [pin_point [lindex $stage 1]]
    }
  }
}
if {[llength $straightened]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $straightened [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $straightened {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts $report "cells moved onto straight paths: [llength $straightened]"

# Slew. The routed repair took its last rounds back for new router
# violations and left pins a few percent over the slew limit at SS (two on
# the release by the sign-off command, five by the flow's own report with
# the mode's constants), so the stage repairs the limits with 10 % kept in
# hand, on the extracted wires, before it routes.
repair_design -slew_margin 10 -cap_margin 10
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# What still misses by a little goes back to the routed repair once more
if {[worst_setup] < $setup_target} {
  puts $report [format "worst setup at SS after the ECO's route: %.1f ps; routed repair again" [worst_setup]]
  repair_routed_timing -rounds 4 -setup_margin [expr {$setup_target + 2}] -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
# The routed repair may change the tree a little, so the spread is evened
# out once more on the final wires
set sinks [clock_sinks $spread_clock]
even_spread "spread after the routed repair" 1
puts $report "worst setup at SS after: [format %.1f [worst_setup]] ps"
set misses [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
puts $report "endpoints under 0 ps of setup at SS after: [llength $misses]"
foreach corner {slow fast typical} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  puts $report "worst hold at $corner after: [format %.1f [get_property [lindex $paths 0] slack]] ps"
}
close $report

source [file dirname [info script]]/save.tcl
