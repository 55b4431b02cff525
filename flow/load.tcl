# Libraries, design and constraints for a layout stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Liberty, the SRAMs last
# Stages up to placement time the slow corner alone. From the clock tree on, a
# stage names its corners before it sources this file. The SRAMs have one
# view, which serves every corner.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VT_LIST) {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_2*.lib*]]
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl

# Port budgets follow the mean clock arrival once the tree stands, so the
# stages after it set clock_tree_built before they source this file. The mean
# is taken when the SDC is read, so such a stage names its parasitics too,
# and they are in place by then.
if {[info exists parasitics]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # The platform estimates clock wires at 51 ohm/um, while the trunks are
  # routed on the middle layers, which have less than half of that.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  switch $parasitics {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    extracted {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing}
  }
}
read_sdc $::env(SDC_FILE)
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The layout stages take scan_en as free and false, in place of the constant
# that each mode's SDC gives it. Held constant, its buffer tree shows the
# repairs no slew at all, while sign-off still finds slews over the limit
# there. The reports of the final layout keep the mode's constant.
if {![info exists report_mode]} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_false_path -from [get_ports $::env(SCAN_ENABLE_PORT)]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
