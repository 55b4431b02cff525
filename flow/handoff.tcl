# Hand-off views of the final database at one corner
set corners [list $::env(HANDOFF_CORNER)]
set clock_tree_built 1
set parasitics extracted
set report_mode 1
source [file dirname [info script]]/load.tcl

set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)
file mkdir $out

foreach view $::env(HANDOFF_VIEWS) {
  switch $view {
    sdc {
      write_sdc $out/${design}_$::env(HANDOFF_MODE)_$corner.sdc
    }
    spef {
      write_spef $out/${design}_$corner.spef
    }
    model {
      # A driving cell of the clock port can enter every arc of the model, so
      # its SDC must have none.
      set sdc [open $::env(SDC_FILE)]
      set driven [regexp -line {^\s*set_driving_cell} [read $sdc]]
      close $sdc
      if {$driven} {
        error "handoff: $::env(SDC_FILE) sets driving cells, which the timing model must be written without"
      }
      write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
    }
    netlist {
      write_verilog $out/$design.v
      write_verilog -include_pwr_gnd $out/${design}_pg.v
    }
    abstract {
      # The M7 bands are held for the top level by routing blockages, which
      # the abstract would write as obstructions over the whole band. They
      # are taken out of this session's copy of the database, and their
      # boxes kept for the check of the abstract. The writer's file stays
      # outside the hand-off folder, and the pins are opened in a copy of it
      # after this session.
      set bands [open $::env(HANDOFF_BANDS) w]
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        puts $bands [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        odb::dbObstruction_destroy $obstruction
      }
      close $bands
      write_abstract_lef $::env(HANDOFF_ABSTRACT)
    }
    default {
      error "handoff: no view $view"
    }
  }
}
