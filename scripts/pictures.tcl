set picture $::env(PICTURE)
set image $::env(IMAGE)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# legend column east of the die
set legend_x [expr {$die_width + 4}]
set legend_y [expr {$die_height - 10}]
proc legend {text {swatch ""}} {
  if {$swatch ne ""} {
    add_label -position [list $::legend_x $::legend_y] -anchor "left center" -color $swatch -size 14 "\u25a0"
  }
  add_label -position [list [expr {$::legend_x + 5}] $::legend_y] -anchor "left center" -color white -size 12 $text
  set ::legend_y [expr {$::legend_y - 7}]
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

switch $picture {
  placement {
    # The netlist is flat, and only registers and a few named cells keep their unit's prefix. Every other cell
    # takes the unit that most of its neighbours on small nets have, repeated until no cell changes.
    set units {}
    foreach channel {0 1} {
      lappend units u_channel$channel.u_window "window $channel"
      lappend units u_channel$channel.u_selector "selector $channel"
      lappend units u_channel$channel.u_req_ingress "ingress $channel"
      lappend units u_channel$channel.u_line_ingress "ingress $channel"
      lappend units u_channel$channel.u_cmd_encoder "command encoder $channel"
      lappend units u_channel$channel. other
    }
    lappend units u_ahb_regs. "AHB block" u_config_sync. "AHB block"
    lappend units u_clock_switch. "clock switch" u_rate_ctrl. "clock switch" u_ other

    set unlabelled {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      set name [$inst getName]
      set label($name) ""
      foreach {prefix unit} $units {
        if {[string first $prefix $name] == 0} {
          set label($name) $unit
          break
        }
      }
      if {$label($name) ne ""} continue
      lappend unlabelled $name
      set neighbours($name) {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 12} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {$other ne $inst} { lappend neighbours($name) [$other getName] }
        }
      }
    }

    for {set round 0} {$round < 50} {incr round} {
      set changed 0
      foreach name $unlabelled {
        array unset votes
        foreach other $neighbours($name) {
          if {[info exists label($other)] && $label($other) ne ""} { incr votes($label($other)) }
        }
        set best ""
        set most 0
        foreach {unit count} [array get votes] {
          if {$count > $most} {
            set best $unit
            set most $count
          }
        }
        if {$best ne $label($name)} {
          set label($name) $best
          incr changed
        }
      }
      if {$changed == 0} break
    }

    # highlight groups 0 to 4 and 8 are green, yellow, cyan, magenta, red and orange
    set groups {window 0 selector 1 ingress 2 {command encoder} 3 {AHB block} 4 {clock switch} 8}
    set colors {window #00ff00 selector #ffff00 ingress #00ffff {command encoder} #ff00ff {AHB block} #ff0000
      {clock switch} #ffa500}
    foreach name [array names label] {
      set unit [string trimright $label($name) " 01"]
      if {[dict exists $groups $unit]} {
        gui::highlight_inst $name [dict get $groups $unit]
        lappend places($label($name)) [[$block findInst $name] getLocation]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] 7 }
    }

    # each unit named at its cell nearest the median, so the label lands on the unit and not on a macro
    foreach unit [array names places] {
      set xs [lsort -integer [lmap place $places($unit) { lindex $place 0 }]]
      set ys [lsort -integer [lmap place $places($unit) { lindex $place 1 }]]
      set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
      set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
      set nearest {}
      set distance inf
      foreach place $places($unit) {
        lassign $place x y
        set d [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$d < $distance} {
          set distance $d
          set nearest $place
        }
      }
      lassign $nearest x y
      add_label -position [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -color white -size 11 $unit
    }

    dict for {unit color} $colors { legend $unit $color }
    legend SRAM #0000ff
    legend "other logic" #808080
    legend "unnamed cells take the unit"
    legend "of most of their neighbours"
  }

  congestion {
    # the layers and adjustment of the flow's global route, with the macros left in view
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    pin_access
    global_route
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true

    # GCells over the SRAMs count as full, since their tracks are blocked, so the figures leave them out
    set macros {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend macros [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($corner) / $dbu} }]
    }
    set dump [file tempfile dump_path .csv]
    close $dump
    gui::dump_heatmap Routing $dump_path
    set usages {}
    set dump [open $dump_path]
    gets $dump
    while {[gets $dump line] >= 0} {
      lassign [split $line ,] x0 y0 x1 y1 usage
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set covered 0
      foreach box $macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set covered 1 }
      }
      if {!$covered} { lappend usages $usage }
    }
    close $dump
    file delete $dump_path
    set usages [lsort -real $usages]
    set count [llength $usages]
    set full [llength [lsearch -all -exact -real $usages 100]]

    legend "routing congestion, GCell usage"
    legend "blue low, green half, red full"
    legend "outside the SRAMs:"
    legend [format "median %.0f%%" [lindex $usages [expr {$count / 2}]]]
    legend [format "90th percentile %.0f%%" [lindex $usages [expr {$count * 9 / 10}]]]
    legend "$full of $count GCells full"
  }

  clock_tree {
    source flow/libraries.tcl
    read_libraries $::env(CORNER)
    read_sdc constraints/$::env(MODE).sdc
    read_spef $::env(SPEF)
    save_clocktree_image -clock ck_core -width 1400 -height 1000 $image

    # the tree viewer has no labels of its own, so a caption goes below it
    set caption "ck_core tree in $::env(MODE) at $::env(CORNER), arrival below its source pin: buffers blue,\
      clock gates magenta, each as long as its delay, nets green, registers at the ends"
    exec magick $image -gravity south -background white -splice 0x64 -font DejaVu-Sans -pointsize 17 \
      -annotate +0+36 $caption -annotate +0+10 "scripts/pictures.tcl from $::env(DATABASE)" $image
  }

  default {
    error "PICTURE is placement, congestion or clock_tree, not $picture"
  }
}

if {$picture ne "clock_tree"} {
  set legend_y 14
  legend "scripts/pictures.tcl"
  legend $::env(DATABASE)
  gui::fit
  save_image -area [list 0 0 [expr {$die_width + 52}] $die_height] -width 1400 $image
}

# fewer colours keep the file small
exec magick $image -colors 256 -set comment "generated by scripts/pictures.tcl from $::env(DATABASE)" $image
