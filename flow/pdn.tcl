# Power grid: rails on M1 and M2, mesh on M8 and M9, stacks down to rails and SRAM pins
source [file dirname [info script]]/load.tcl
source $::env(PLAN_TCL)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M8 straps lie between two rails, clear of every stack from M9 to a rail.
foreach net {VDD VSS} {
  set offset [set pdn_m8_[string tolower $net]_offset]
  add_pdn_stripe -grid core -layer M8 -nets $net -width $pdn_m8_width -pitch $pdn_m8_pitch \
    -offset $offset -extend_to_core_ring
}

# M9 straps stand between the reserved M7 bands, and so do their stacks.
foreach {net offset} $pdn_m9_sets {
  add_pdn_stripe -grid core -layer M9 -nets $net -width $pdn_m9_width -pitch $pdn_m9_pitch \
    -offset $offset -extend_to_core_ring
}

# The default cut pitch of the stacks leaves 34 nm between V6 cuts, under the
# deck's 45 nm, and too little between V8 cuts. 0.114 um suits every layer.
# Five cuts across a 0.6 um M9 strap make the stack's M5 pads 480 nm wide,
# an even multiple of the M5 width that the deck forbids (M5.W.3), so the
# arrays stop at four cuts (366 nm on M5, 374 nm on M7).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_columns 4

# SRAMs take their supply from the M9 straps that cross them.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

pdngen -failed_via_report [file rootname $::env(OUTPUT_DB)]_failed_vias.rpt

# SRAM stacks keep off the strip next to the pin edge, where the read and
# write buses climb to M5. SRAM pins lie on the west edge of the unflipped
# view, so the strip is on the east side of MY and R180 instances.
set keepout [expr {round($::env(PDN_PIN_EDGE_KEEPOUT) * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    lappend strips [list [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend strips [list [$box xMin] [$box yMin] [expr {[$box xMin] + $keepout}] [$box yMax]]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ni {M4 M5 M6 M7}} continue
      } elseif {[$sbox getWireShapeType] ne "DRCFILL" || [[$sbox getTechLayer] getName] ni {M5 M6 M7}} {
        continue
      }
      set shape [$sbox getBox]
      foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: removed $removed stack shapes at SRAM pin edges"

check_power_grid -net VDD
check_power_grid -net VSS

source [file dirname [info script]]/save.tcl
