# Libraries, design and constraints for a layout stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Slow corner Liberty, the SRAMs last
foreach vt $::env(VT_LIST) {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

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
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
