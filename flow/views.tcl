source flow/libraries.tcl

set folder $::env(VIEW_FOLDER)
file mkdir $folder

switch $::env(VIEW_STEP) {
  abstract {
    read_db $::env(VIEW_DB)
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $folder/pinyon_sched.lef.full

    # The abstract blocks every occupied layer over the whole outline, M8 and M9 too, which would keep the
    # top's own straps off the supply pins. Only the obstructions on M1 to M7 are kept.
    set source [open $folder/pinyon_sched.lef.full]
    set lef [open $folder/pinyon_sched.lef w]
    set in_obs 0
    set keep 1
    while {[gets $source line] >= 0} {
      if {[regexp {^  OBS} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^  END} $line]} {
        set in_obs 0
        set keep 1
      } elseif {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
        set keep [regexp {^M[1-7]$} $layer]
      }
      if {$keep} {
        puts $lef $line
      }
    }
    close $source
    close $lef
    file delete $folder/pinyon_sched.lef.full

    # read the abstract back: each pin's shapes in database units, and the obstructed layers
    set scale [$block getDbUnitsPerMicron]
    set written [dict create]
    set obstructed {}
    set pin ""
    set source [open $folder/pinyon_sched.lef]
    while {[gets $source line] >= 0} {
      if {[regexp {^  PIN (\S+)} $line -> pin]} {
        dict set written $pin {}
      } elseif {[regexp {^  END (\S+)} $line]} {
        set pin ""
      } elseif {[regexp {^  OBS} $line]} {
        set pin OBS
      } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
        if {$pin eq "OBS"} {
          lappend obstructed $layer
        }
      } elseif {$pin ni {"" OBS} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
        set box [list $layer]
        foreach value [list $x0 $y0 $x1 $y1] {
          lappend box [expr {round($value * $scale)}]
        }
        dict lappend written $pin $box
      }
    }
    close $source

    # every pin as placed, signal pins on an edge and supply pins on M8 and M9, obstructions on M1 to M7
    set errors {}
    set die [$block getDieArea]
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set placed {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
      if {![dict exists $written $name]} {
        lappend errors "pin $name is missing"
        continue
      }
      if {[lsort $placed] ne [lsort [dict get $written $name]]} {
        lappend errors "pin $name differs from its placed shapes"
      }
      foreach box [dict get $written $name] {
        lassign $box layer x0 y0 x1 y1
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ni {M8 M9}} {
            lappend errors "supply pin $name has a shape on $layer"
          }
        } elseif {$x0 != 0 && $y0 != 0 && $x1 != $width && $y1 != $height} {
          lappend errors "pin $name has a shape off the edge at [expr {$x0 / double($scale)}] [expr {$y0 / double($scale)}]"
        }
      }
    }
    if {[dict size $written] != [llength [$block getBTerms]]} {
      lappend errors "[dict size $written] pins for [llength [$block getBTerms]] ports"
    }
    if {[lsort $obstructed] ne {M1 M2 M3 M4 M5 M6 M7}} {
      lappend errors "obstructions on [lsort $obstructed]"
    }
    foreach error $errors {
      puts "error: $error"
    }
    if {[llength $errors]} {
      file rename -force $folder/pinyon_sched.lef $folder/pinyon_sched.lef.bad
      error "abstract: [llength $errors] errors"
    }
    puts "abstract: [dict size $written] pins as placed, obstructions on [lsort $obstructed]"

    # netlists, one without and one with taps, fill and decaps and their supplies
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $folder/pinyon_sched.v
    write_verilog -include_pwr_gnd $folder/pinyon_sched_physical.v
  }

  parasitics {
    read_db $::env(VIEW_DB)

    # The technology LEF gives the cuts no resistance, so the platform's figures for them are set first.
    set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    while {[gets $rc line] >= 0} {
      if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
      }
    }
    close $rc

    # The kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $folder/pinyon_sched_$::env(VIEW_CORNER).spef
  }

  timing {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    read_libraries $corner
    read_db $::env(VIEW_DB)
    read_spef $folder/pinyon_sched_$corner.spef

    # write_timing_model counts a port's driving cell into every arc (25 ps on the clock ports), so the model
    # reads a copy of the mode's constraints without set_driving_cell
    set source [open constraints/$mode.sdc]
    set text [read $source]
    close $source
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    file mkdir $::env(VIEW_WORK)
    set copy $::env(VIEW_WORK)/${mode}_$corner.sdc
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream

    set ::clock_tree_built 1
    read_sdc $copy

    # A clock generated on a pin inside the block has no port in the model, and its arcs would be dropped. Its
    # master reaches the same registers through the muxes that the mode holds by case analysis, so the
    # generated clocks are deleted and the arcs come out on the clock ports.
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
      }
    }
    set_propagated_clock [all_clocks]

    write_timing_model -library_name pinyon_sched_${mode}_$corner $folder/pinyon_sched_${mode}_$corner.lib
  }
}
