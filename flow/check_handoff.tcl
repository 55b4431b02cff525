# Hand-off views read back in fresh sessions
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_THREADS)

set report [open $::env(HANDOFF_REPORT) a]
set failures 0
proc result {passed text} {
  global report failures
  puts $report "[expr {$passed ? {PASS} : {FAIL}}]  $text"
  if {!$passed} {
    incr failures
  }
}
proc size {path} {
  format "%s, %.1f MB" [file tail $path] [expr {[file size $path] / 1e6}]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The abstract, the models and the netlist each define a cell of the
# design's name, so the netlist with its parasitics and constraints is read
# in a session of its own.
switch $::env(HANDOFF_CHECK) {
  views {
    # Abstract
    read_lef $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "handoff: $design.lef holds no macro $design"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    result [string equal [$master getType] BLOCK] \
      [format "%s: class %s, %.3f x %.3f um" [size $out/$design.lef] [$master getType] \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

    set signal {}
    set off_edge {}
    set supply_boxes [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict lappend supply_boxes $name [[$box getTechLayer] getName]
          }
        }
        continue
      }
      lappend signal $name
      set on_edge 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] in {M4 M5 M6}
              && ([$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height)} {
            set on_edge 1
          }
        }
      }
      if {!$on_edge} {
        lappend off_edge $name
      }
    }
    result [expr {[llength $signal] > 0 && [llength $off_edge] == 0}] \
      "signal pins placed on M4, M5 or M6 at the edge: [expr {[llength $signal] - [llength $off_edge]}] of [llength $signal] [lrange $off_edge 0 4]"
    foreach net {VDD VSS} {
      set layers [expr {[dict exists $supply_boxes $net] ? [dict get $supply_boxes $net] : {}}]
      set straps [llength [lsearch -all $layers M9]]
      result [expr {$straps > 0 && $straps == [llength $layers]}] \
        "supply pin $net: $straps straps on M9, [expr {[llength $layers] - $straps}] shapes on other layers"
    }

    # Obstructions, and the reserved M7 bands free of them
    set obstructions [dict create]
    set in_band 0
    set bands {}
    set band_file [open $::env(HANDOFF_BANDS)]
    while {[gets $band_file line] >= 0} {
      lappend bands [lmap value $line {expr {round($value * $dbu)}}]
    }
    close $band_file
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      dict incr obstructions $layer
      if {$layer ne "M7"} continue
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          incr in_band
        }
      }
    }
    set counts [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      format "%s %d" $layer [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : 0}]
    }]
    result [expr {[dict exists $obstructions M8]}] "obstructions by layer: [join $counts {, }]"
    result [expr {[llength $bands] > 0 && $in_band == 0}] \
      "M7 bands free: [llength $bands] bands, $in_band obstructions inside them"

    # Timing models, each with every pin of the abstract
    foreach corner $::env(REPORT_CORNERS) {
      set path $out/${design}_$corner.lib
      read_liberty $path
      set cell [get_lib_cells ${design}_$corner/$design]
      set missing [lmap name $signal {
        if {[$cell find_liberty_port $name] ne "NULL"} continue
        set name
      }]
      result [expr {[llength $missing] == 0}] \
        "[size $path]: [expr {[llength $signal] - [llength $missing]}] of [llength $signal] pins [lrange $missing 0 4]"
    }
  }

  netlist {
    foreach vt $::env(VT_LIST) {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
      foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_2*.lib*]] 0]
      }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64} {
      read_lef $platform/lef/$macro.lef
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $out/$design.v
    link_design $design
    set instances [llength [[ord::get_db_block] getInsts]]
    result [expr {$instances > 0}] "[size $out/$design.v]: $instances instances linked"

    set supply_pins 0
    set netlist [open $out/${design}_pg.v]
    while {[gets $netlist line] >= 0} {
      incr supply_pins [regexp -all {\.(VDD|VSS)\(} $line]
    }
    close $netlist
    result [expr {$supply_pins > $instances}] "[size $out/${design}_pg.v]: $supply_pins supply pin connections"

    # Parasitics: the drivers left without them must drive nothing
    foreach corner $::env(REPORT_CORNERS) {
      set path $out/${design}_$corner.spef
      read_spef $path
      with_output_to_variable text {report_parasitic_annotation -report_unannotated}
      set unannotated [regexp -all -inline -line {^ +(\S+)$} $text]
      set loaded {}
      foreach {line pin} $unannotated {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend loaded $pin
        }
      }
      result [expr {[llength $loaded] == 0 && [regexp {Found 0 partially} $text]}] \
        "[size $path]: [expr {[llength $unannotated] / 2}] drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 4]"
    }

    # Constraints, each file as a mode of its own
    foreach path [lsort [glob $out/${design}_*.sdc]] {
      set_mode [file rootname [file tail $path]]
      with_output_to_variable text {read_sdc $path}
      set warnings [regexp -all -line {^\[WARNING} $text]
      result [expr {$warnings == 0 && [llength [all_clocks]] > 0}] \
        "[size $path]: [llength [all_clocks]] clocks, $warnings warnings [lindex [split $text \n] 0]"
    }
  }
}

close $report
if {$failures} {
  error "handoff: $failures checks failed, see $::env(HANDOFF_REPORT)"
}
