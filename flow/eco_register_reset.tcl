# ECO on release 1.1's final database: register accesses across a short core release
set corners {slow fast typical}
set clock_tree_built 1
set parasitics extracted
source [file dirname [info script]]/load.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/eco_register_reset.rpt w]
fconfigure $report -buffering line
set hold_margin $::env(HOLD_SLACK_MARGIN)

foreach corner {slow fast typical} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "start: worst hold at %s %.1f ps" $corner [get_property $path slack]]
}
set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $report [format "start: worst setup at slow %.1f ps" [get_property $path slack]]

# Netlist edits
# Nets are found through the pins of the frozen design's registers and gates,
# which keep their names from synthesis on. A pin that is missing stops the stage.
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# A new cell, its pins joined to the given nets. Every net that it touches is
# kept for the router, and the cell starts at its anchor's place.
proc add_cell {name master pins anchor} {
  global block touched added
  if {[$block findNet $name] ne "NULL"} {
    error "eco: the name $name is taken by a net"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  set place [[$block findInst $anchor] getLocation]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# New names must not meet a net or an instance of the start, since the
# netlist gives nets and instances one name space
proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco: the name $name is taken"
  }
  return [odb::dbNet_create $block $name]
}

set touched {}
set added {}
set pin_points [dict create]
global_route -start_incremental

# Buffers at the register port's pins
# The routed repairs took the port buffers of most register port inputs in
# towards the holding registers, 20 to 85 um from their pins, so the timing
# models see the long wire as a pin load. On these 13 inputs release 1.1's
# models differ from flat timing by more than the bar, and each gets a BUFx2
# at its pin again, which then drives the old wire. Buffering every register
# port input over 15 um (36 of them) made the router move 300 neighbouring
# nets and cost 4.5 ps of setup in the core, and a 14th buffer, on
# reg_wdata[2], 35 ps.
set buffered_ports {reg_addr[7] reg_wdata[3] reg_wdata[4] reg_wdata[8] reg_wdata[13] reg_wdata[16]
  reg_wdata[18] reg_wdata[20] reg_wdata[23] reg_wdata[24] reg_wdata[26] reg_wdata[27] reg_wdata[29]}
foreach port $buffered_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }

  set name [regsub -all {[][]} $port {_}]
  set name port_buffer_[string trimright $name _]
set inner [new_net ${name}_out]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  lappend touched $net $inner
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set pin_points $name [list $pin_x $pin_y]
  puts $report [format "port buffer %s: first cell was %.1f um from the pin" $name $nearest]
}

# Register side: an access that waited for the core
# Both registers store their RTL value, as synthesis maps them, so that
# their QN pins give waited and rif_waited inverted.
set rif_req "u_rif.rif_req\$_DFFE_PP_"
set core_sync "u_rif.u_core_rst_sync.second_stage\$_DFF_P_"
set reg_rst [pin_net "u_reg_rst_sync.stages\[1\]\$_DFF_P_" QN]
set core_in_reset_n [pin_net $core_sync QN]
set reg_ack_n [pin_net "u_rif.reg_ack\$_DFF_P_" QN]
set rif_req_n [pin_net $rif_req QN]
set start [pin_net u_rif.u_hold_gate.u_icg ENA]
set reg_req [pin_net [[[lindex [[[$block findBTerm reg_req] getNet] getITerms] 0] getInst] getName] Y]
set scan_enable [pin_net $rif_req SE]
set hold_clock [pin_net "u_rif.rif_we\$_DFF_P_" CLK]

set waited [new_net u_rif.waited]
set waited_n [new_net u_rif.waited_n]
set waited_next [new_net u_rif.waited_next]
set rif_waited_n [new_net u_rif.rif_waited_n]
set core_in_reset [new_net u_rif.eco_core_in_reset]
set wait_start_n [new_net u_rif.eco_wait_start_n]
set wait_held [new_net u_rif.eco_wait_held]
set wait_request_n [new_net u_rif.eco_wait_request_n]

add_cell u_rif.eco_core_in_reset_inv INVx1_ASAP7_75t_R [list A $core_in_reset_n Y $core_in_reset] $core_sync
add_cell u_rif.eco_wait_start_nand NAND3x1_ASAP7_75t_R \
  [list A $core_in_reset B $reg_ack_n C $rif_req_n Y $wait_start_n] $rif_req
add_cell u_rif.eco_wait_held_nand NAND2x1_ASAP7_75t_R [list A $waited_n B $wait_start_n Y $wait_held] $rif_req
add_cell u_rif.eco_wait_request_nand NAND2x1_ASAP7_75t_R [list A $reg_req B $wait_held Y $wait_request_n] $rif_req
add_cell u_rif.eco_wait_next_nor NOR3x1_ASAP7_75t_R \
  [list A $reg_rst B $start C $wait_request_n Y $waited_next] $rif_req
add_cell u_rif.eco_waited_inv INVx1_ASAP7_75t_R [list A $waited_n Y $waited] $rif_req

# Both new registers join the register clock's scan chain after rif_req
[[$block findInst $core_sync] findITerm SI] disconnect
lappend touched $rif_req_n
add_cell "u_rif.waited\$_DFFE_PP_" SDFHx1_ASAP7_75t_R \
  [list CLK [pin_net $rif_req CLK] D $waited_next SE $scan_enable SI $rif_req_n QN $waited_n] $rif_req
add_cell "u_rif.rif_waited\$_DFF_P_" SDFHx1_ASAP7_75t_R \
  [list CLK $hold_clock D $waited SE [pin_net "u_rif.rif_we\$_DFF_P_" SE] SI $waited_n QN $rif_waited_n] \
  "u_rif.rif_we\$_DFF_P_"
[[$block findInst $core_sync] findITerm SI] connect $rif_waited_n

# Core side: a new request is not marked stale
# renewed is set in a reset's later cycles while the request is up and not
# stale, and stale takes ~(rif_waited | renewed) in the reset's first cycle:
# stale = request_seen & (first ? ~(rif_waited | renewed) : stale), with
# first = rst & ~reset_delayed. renewed is stored inverted, as stale is.
set stale "u_regs.stale\$_DFFE_PP_"
set stale_gate [[[[$block findInst $stale] findITerm D] getNet] getFirstDriverInst]
set stale_gate_name [$stale_gate getName]
if {[[$stale_gate getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
  error "eco: stale is driven by [[$stale_gate getMaster] getName], not the AO32 of the frozen netlist"
}
set request_seen [pin_net $stale_gate_name A1]
set reset_delayed_n [pin_net $stale_gate_name A3]
set stale_held [pin_net $stale_gate_name B2]
set stale_n [pin_net $stale QN]
set core_rst_n [pin_net "u_rst_tree.rst_out\[9\]\$_DFF_P_" QN]
set core_rst [new_net u_regs.eco_rst]
set reset_delayed [new_net u_regs.eco_reset_delayed]
set later_cycle_n [new_net u_regs.eco_later_cycle_n]
set renew [new_net u_regs.eco_renew]
set renewed_next [new_net u_regs.renewed_next]
set renewed_n [new_net u_regs.renewed_n]
set first_n [new_net u_regs.eco_first_n]
set first_taken [new_net u_regs.eco_first_taken]
set stale_kept [new_net u_regs.eco_stale_kept]

add_cell u_regs.eco_rst_inv INVx1_ASAP7_75t_R [list A $core_rst_n Y $core_rst] $stale_gate_name
add_cell u_regs.eco_reset_delayed_inv INVx1_ASAP7_75t_R [list A $reset_delayed_n Y $reset_delayed] $stale_gate_name
add_cell u_regs.eco_later_cycle_nand NAND3x1_ASAP7_75t_R \
  [list A $core_rst B $reset_delayed C $stale_n Y $later_cycle_n] $stale_gate_name
add_cell u_regs.eco_renew_nand NAND2x1_ASAP7_75t_R [list A $renewed_n B $later_cycle_n Y $renew] $stale_gate_name
add_cell u_regs.eco_renewed_next_and AND2x2_ASAP7_75t_R [list A $request_seen B $renew Y $renewed_next] $stale_gate_name

# renewed joins stale's scan chain after stale
set reset_delayed_flop "u_regs.reset_delayed\$_DFF_P_"
[[$block findInst $reset_delayed_flop] findITerm SI] disconnect
lappend touched $stale_n
add_cell "u_regs.renewed\$_DFFE_PP_" SDFHx1_ASAP7_75t_R \
  [list CLK [pin_net $stale CLK] D $renewed_next SE [pin_net $stale SE] SI $stale_n QN $renewed_n] $stale
[[$block findInst $reset_delayed_flop] findITerm SI] connect $renewed_n

[[$block findInst $stale_gate_name] findITerm A3] disconnect
[[$block findInst $stale_gate_name] findITerm B2] disconnect
lappend touched $reset_delayed_n $stale_held
add_cell u_regs.eco_first_n_nand NAND2x1_ASAP7_75t_R [list A $core_rst B $reset_delayed_n Y $first_n] $stale_gate_name
add_cell u_regs.eco_first_taken_and AND3x1_ASAP7_75t_R \
  [list A $reset_delayed_n B $rif_waited_n C $renewed_n Y $first_taken] $stale_gate_name
add_cell u_regs.eco_stale_kept_and AND2x2_ASAP7_75t_R [list A $stale_held B $first_n Y $stale_kept] $stale_gate_name
[[$block findInst $stale_gate_name] findITerm A3] connect $first_taken
[[$block findInst $stale_gate_name] findITerm B2] connect $stale_kept
puts $report "cells added: [llength $added]"

# Placement
# Fill comes out and every cell of the start is locked, so that only the new
# cells move, to the nearest free sites.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  set line [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[dict exists $pin_points [$inst getName]]} {
    lassign [dict get $pin_points [$inst getName]] pin_x pin_y
    append line [format ", %.1f um from its pin" [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
  }
  puts $report $line
}
check_placement -verbose
write_def [file rootname $::env(OUTPUT_DB)]_place.def

# Routing of the changed nets only
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts $report "nets rerouted: [llength $rerouted]"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_register_reset_drc.rpt -verbose 1

# Timing on the new wires. The port budgets follow the mean clock arrival
# when the SDC is read, so it is read again after the clock leaf changed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_false_path -from [get_ports $::env(SCAN_ENABLE_PORT)]

foreach corner {slow fast typical} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "after: worst hold at %s %.1f ps to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts $report [format "after: worst setup at slow %.1f ps to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
report_check_types -max_slew -max_capacitance -violators
foreach inst [concat $added [$block findInst $stale]] {
  foreach pin {D SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    foreach {delay corner} {min fast min slow max slow} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins [$inst getName]/$pin] -group_path_count 1] 0]
      if {$path ne ""} {
        puts $report [format "register %s/%s: %s slack at %s %.1f ps" [$inst getName] $pin $delay $corner [get_property $path slack]]
      }
    }
  }
}

# Fill, as the flow's fill stage does it
set fill_cells {}
foreach vt $::env(VT_LIST) {
  foreach size $::env(DECAP_SIZES) {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
foreach vt $::env(VT_LIST) {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
close $report

# Scan chains: the register clock's chain is two flops longer, and the chain
# that holds stale one flop longer. That chain is found by following the
# scan inputs back from stale to its port, through buffers and inverters.
set net [pin_net $stale SI]
while {[llength [$net getBTerms]] == 0} {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} {
    error "eco: the scan path ahead of stale ends at net [$net getName]"
  }
  set input [expr {[string match SDF* [[$driver getMaster] getName]] ? "SI" : "A"}]
  set net [pin_net [$driver getName] $input]
}
if {![regexp {^scan_in\[(\d+)\]$} [[lindex [$net getBTerms] 0] getName] -> stale_chain]} {
  error "eco: the scan path ahead of stale starts at [[lindex [$net getBTerms] 0] getName]"
}
set chains_in [open $::env(START_CHAINS)]
set chains_out [open $::env(ECO_CHAINS) w]
while {[gets $chains_in line] >= 0} {
  regexp {^(\S+) (\S+) (\S+)(.*)$} $line -> index length domain ends
  if {$domain eq "register"} {
    incr length 2
  }
  if {$index == $stale_chain} {
    incr length
  }
  puts $chains_out "$index $length $domain$ends"
}
close $chains_in
close $chains_out

source [file dirname [info script]]/save.tcl
