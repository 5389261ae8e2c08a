source flow/libraries.tcl

set folder $::env(VIEW_FOLDER)
set work $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $work

# the clock at each interface's pins, and the arcs compared: {port kind interface}
set port_clocks [dict create \
  full_rate {core ck_hi ahb hclk} \
  low_rate {core ck_lo ahb hclk} \
  scan_shift {core scan_clk ahb scan_clk}]
set arcs {
  {req0_valid input core}
  {wd0_data[0] input core}
  {req0_ready output core}
  {phy0_row_cmd[0] output core}
  {phy0_wdata[0] output core}
  {haddr[0] input ahb}
  {hwdata[0] input ahb}
  {hrdata[0] output ahb}
  {hreadyout output ahb}
}

# Each arc is timed against the clock at the block's pin, with no uncertainty and a port delay of 0. The
# figures are then the setup and hold requirement of an input and the latest and earliest clock-to-output of an
# output, each taken over every path of its pin.
proc measure_arcs {arcs clocks} {
  set figures [dict create]
  foreach arc $arcs {
    lassign $arc port kind interface
    set clock [dict get $clocks $interface]
    set period [get_property [get_clocks $clock] period]
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      set ends {-from}
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set ends {-to}
    }
    # a search frees the paths of the one before it, so each slack is read at once
    foreach side {max min} {
      set paths [find_timing_paths {*}$ends [get_ports $port] -path_delay $side]
      if {$paths eq ""} {
        error "$port has no timed path on $clock"
      }
      set slack($side) [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
    set late_slack $slack(max)
    set early_slack $slack(min)
    if {$kind eq "input"} {
      dict set figures "$port setup" [expr {$period - $late_slack}]
      dict set figures "$port hold" [expr {-$early_slack}]
    } else {
      dict set figures "$port clock to output, latest" [expr {$period - $late_slack}]
      dict set figures "$port clock to output, earliest" $early_slack
    }
  }
  return $figures
}

# derates back to 1, the SRAMs' own included
proc clear_derates {} {
  foreach side {-early -late} {
    foreach type {-cell_delay -cell_check -net_delay} {
      set_timing_derate $side $type 1.0
    }
    foreach type {-cell_delay -cell_check} {
      set_timing_derate $side $type 1.0 [get_lib_cells */fakeregfile_*]
    }
  }
}

set clocks [dict get $port_clocks $mode]
set flat_figures $work/flat_${mode}_$corner.txt

switch $::env(COMPARE_SIDE) {
  flat {
    read_libraries $corner
    read_db $::env(VIEW_DB)
    read_spef $folder/pinyon_sched_$corner.spef

    # The mode's port delays are left out, since a delay with a reference pin can't be replaced afterwards.
    rename set_input_delay mode_input_delay
    rename set_output_delay mode_output_delay
    proc set_input_delay {args} {}
    proc set_output_delay {args} {}
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    rename set_input_delay {}
    rename set_output_delay {}
    rename mode_input_delay set_input_delay
    rename mode_output_delay set_output_delay

    set_clock_uncertainty 0 [all_clocks]
    set derated [measure_arcs $arcs $clocks]
    clear_derates
    set underated [measure_arcs $arcs $clocks]

    set stream [open $flat_figures w]
    puts $stream [list $derated $underated]
    close $stream
  }

  view {
    set stream [open $flat_figures]
    lassign [read $stream] flat_derated flat_underated
    close $stream

    # a parent with the block once and each of its pins on a port of the same name
    set buses [dict create]
    set directions [dict create]
    set pin ""
    set source [open $folder/pinyon_sched.lef]
    while {[gets $source line] >= 0} {
      if {[regexp {^  PIN (\S+)} $line -> pin]} {
        continue
      }
      if {$pin ne "" && [regexp {^\s+USE (POWER|GROUND)} $line]} {
        dict unset directions $pin
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s+DIRECTION (\S+)} $line -> direction]} {
        dict set directions $pin [string tolower $direction]
      }
    }
    close $source
    dict for {pin direction} $directions {
      if {[regexp {^(.*)\[(\d+)\]$} $pin -> name index]} {
        dict lappend buses $name $index
        dict set directions $name $direction
        dict unset directions $pin
      }
    }
    set parent $work/parent_${mode}_$corner.v
    set stream [open $parent w]
    puts $stream "module pinyon_sched_parent ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
      if {[dict exists $buses $name]} {
        set indices [lsort -integer [dict get $buses $name]]
        puts $stream "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
      } else {
        puts $stream "  $direction $name;"
      }
    }
    set connections {}
    foreach name [dict keys $directions] {
      lappend connections ".$name\($name\)"
    }
    puts $stream "  pinyon_sched u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream

    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $folder/pinyon_sched.lef
    read_libraries $corner
    read_liberty $folder/pinyon_sched_${mode}_$corner.lib
    read_verilog $parent
    link_design pinyon_sched_parent

    # the mode's clocks, derates and board side, which all name the block's ports alone
    set source [open constraints/$mode.sdc]
    set command ""
    while {[gets $source line] >= 0} {
      append command $line "\n"
      if {![info complete $command]} {
        continue
      }
      set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
      if {$name in {create_clock set_driving_cell set_load}
          || ($name eq "set_timing_derate" && ![string match {*\[*} $command])} {
        eval $command
      }
      set command ""
    }
    close $source
    set_propagated_clock [all_clocks]

    set view_derated [measure_arcs $arcs $clocks]
    clear_derates
    set view_underated [measure_arcs $arcs $clocks]

    # one table with the mode's derates and one without
    set report [open $folder/compare_${mode}_$corner.rpt w]
    puts $report "pinyon_sched views against flat timing, $mode at $corner (ps)"
    puts $report "Estimates: the SRAMs have a typical view only at every corner."
    puts $report "The models carry no derates, and each output has its latest clock-to-output only."
    foreach {title view flat} [list "with the mode's derates" $view_derated $flat_derated \
                                    "without derates" $view_underated $flat_underated] {
      puts $report ""
      puts $report $title
      puts $report [format "%-44s %10s %10s %10s" arc view flat difference]
      dict for {arc figure} $view {
        set other [dict get $flat $arc]
        puts $report [format "%-44s %10.1f %10.1f %10.1f" $arc $figure $other [expr {$figure - $other}]]
      }
    }
    close $report
  }
}
