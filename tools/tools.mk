# Tool commands of the flow, one variable for each step

# Synthesis: gatesyn runs tools/synth.tcl with the words top, folder, SDC, files
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan, power grid, scan swap and placement: laypnr runs the stage scripts in flow/
PNR_RUN = laypnr -exit -no_splash

# Layout pictures: OpenROAD's viewer without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# GDS merge: KLayout's Python module reads the DEF and the cells' GDS
GDS_RUN = python3

# Scan shift simulation: Poppy runs the bench on the final netlist with the
# kit's cell models, their timing left out; the files and plusargs follow
SCAN_SIM_RUN = poppy sim -nospecify --top scan_shift_tb --seed 1
