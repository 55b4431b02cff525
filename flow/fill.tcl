# Decaps and fillers in every gap of the rows
set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

# Decaps go first, largest first; fillers take the gaps that no decap fits.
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

source [file dirname [info script]]/save.tcl
