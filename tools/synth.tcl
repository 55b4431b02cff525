# Synthesis of the block with gatesyn, at the slow corner
# Words: top, output folder, SDC, then the RTL files in compile order.

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $env(NUM_THREADS)

# Slow corner Liberty of the Vt flavours in the flow settings (L, R, SL)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt $env(VT_LIST) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# The macros' Liberty is in ns and pF, so it comes after the cells, which set ps and fF.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Barred cells
# The flow settings bar DFFHQx4, which has no scan twin, and the cells that
# repair must not use either. Scan flops come in at the swap after the floorplan.
set_dont_use [concat $env(DONT_USE_CELLS) SDF*]

# Register policy
# Replicated stall, broadcast and reset registers are equal by construction,
# and must all stay for placement to spread them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and constrain
read_slang -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# Instantiated gates stay as they are, also those whose enable is tied high.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The inner stages guide the equivalence check and leave the netlist as it is.
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Results
write_verilog $out_dir/$top.v
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
