# Clock what-if on a routed database with its extracted parasitics: ck_core insertion and skew as
# scripts/check_clock.tcl takes them (from the ck_hi or ck_lo pin, no board driver there), the spread of the
# rise-to-fall difference over the ungated registers, at the switch output (u_clock_switch.u_or/Y) and at the
# test mux output, and the worst clock-pin slew, with or without a cell swap (no placement or routing change,
# the wires as extracted).
#   WHATIF_DB, WHATIF_SPEF: database and SPEF, or placement for the flow's wire estimate
#   WHATIF_CORNER: SS, TT or FF; WHATIF_MODE: full_rate or low_rate
#   WHATIF_SWAP: none, tree (each BUFx24 on a clock net to BUFx16f), nand (the switch's AND2, AND2 and OR2 to
#   NAND2x2, which is the same function as a group), list (WHATIF_CELLS: instance and master pairs), clockbuf
#   (each buffer on a clock net to the master that WHATIF_MAP gives for its own: pairs of from and to), or pair
#   (each buffer on a clock net becomes two inverters in series, WHATIF_FIRST into WHATIF_SECOND: the buffer's
#   instance takes WHATIF_SECOND and keeps its output net, and a new instance NAME_first at the same place takes
#   its input, over a new net of no wire; WHATIF_SPEF must then be written by scripts/spef_pair.py, which gives
#   NAME_first the buffer's input pin on the extracted net); clockbuf and pair also take WHATIF_CELLS. With
#   WHATIF_EFFORT (a number) instead of the two masters, each pair is sized from the extracted load of its
#   output net: the second inverter is the smallest SLVT INVx1 to INVx13 whose load is at most WHATIF_EFFORT
#   times its input capacitance (INVx13 where none is), and the first the one whose own load ratio comes
#   nearest the second's, so that both stages of a pair switch at about the same electrical effort
#   WHATIF_TRACE (optional): a register clock pin whose clock path is listed pin by pin with both edges
#   WHATIF_DUMP (optional): a file that gets one line per register: difference, clock pin, the buffer or clock
#   gate that drives the pin, and the path's kind from the test mux (B a buffer, G a clock gate, I a pair)
# Difference: arrival of the later edge less that of the earlier one, less half the full-rate period; a
# positive figure shortens the low phase by that much (the high phase behind an odd number of inverters).
# The swap is made in the database before the constraints are read, and a run gives one state. A cell swapped
# in the timer after that is not seen up to u_clock_switch.u_or/Y, where ck_core is generated: the timer keeps
# the generated clock's source latency, so a swap of the switch's own cells showed only its effect on the
# slew into the test mux.
foreach name {WHATIF_DB WHATIF_SPEF WHATIF_CORNER WHATIF_MODE WHATIF_SWAP} {
  if {![info exists ::env($name)]} {
    puts "clock_whatif: $name is not set"
    exit 1
  }
}
set corner $::env(WHATIF_CORNER)
set mode $::env(WHATIF_MODE)
set swap $::env(WHATIF_SWAP)
if {$corner ni {SS TT FF} || $mode ni {full_rate low_rate} || $swap ni {none tree nand list clockbuf pair}} {
  puts "clock_whatif: corner $corner, mode $mode or swap $swap unknown"
  exit 1
}
source flow/libraries.tcl
read_libraries $corner
read_db $::env(WHATIF_DB)

# cell swap
set block [ord::get_db_block]
set swaps {}
if {$swap eq "tree"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_SL"} continue
    if {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
      lappend swaps [$inst getName] BUFx16f_ASAP7_75t_SL
    }
  }
} elseif {$swap eq "nand"} {
  foreach name {u_clock_switch.u_gate_hi u_clock_switch.u_gate_lo u_clock_switch.u_or} {
    lappend swaps $name NAND2x2_ASAP7_75t_SL
  }
} elseif {$swap eq "list"} {
  set swaps $::env(WHATIF_CELLS)
} elseif {$swap eq "clockbuf"} {
  array set map $::env(WHATIF_MAP)
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![info exists map($master)]} continue
    set y [$inst findITerm Y]
    if {[$y getNet] eq "NULL" || [[$y getNet] getSigType] ne "CLOCK"} continue
    lappend swaps [$inst getName] $map($master)
  }
}
if {$swap in {clockbuf pair} && [info exists ::env(WHATIF_CELLS)]} {
  lappend swaps {*}$::env(WHATIF_CELLS)
}
set pairs 0
if {$swap eq "pair"} {
  if {[catch {exec grep -m1 -c "spef_pair.py" $::env(WHATIF_SPEF)}]} {
    puts "clock_whatif: $::env(WHATIF_SPEF) was not written by scripts/spef_pair.py"
    exit 1
  }
  if {[info exists ::env(WHATIF_EFFORT)]} {
    set first [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
    set second [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
  } else {
    set first [[ord::get_db] findMaster $::env(WHATIF_FIRST)]
    set second [[ord::get_db] findMaster $::env(WHATIF_SECOND)]
  }
  if {$first eq "NULL" || $second eq "NULL"} {
    puts "clock_whatif: no master for the pairs"
    exit 1
  }
  set pair_names {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set y [$inst findITerm Y]
    if {[$y getNet] eq "NULL" || [[$y getNet] getSigType] ne "CLOCK"} continue
    set name [$inst getName]
    set a [$inst findITerm A]
    set in_net [$a getNet]
    $inst swapMaster $second
    set mid [odb::dbNet_create $block ${name}_pair]
    $mid setSigType CLOCK
    $a disconnect
    $a connect $mid
    set new [odb::dbInst_create $block $first ${name}_first]
    [$new findITerm A] connect $in_net
    [$new findITerm Y] connect $mid
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus PLACED
    lappend pair_names $name
    incr pairs
  }
}
foreach {name master} $swaps {
  set inst [$block findInst $name]
  set target [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    puts "clock_whatif: no instance $name or master $master"
    exit 1
  }
  $inst swapMaster $target
}
# placement: the flow's wire figures on the placed database, as the tree stage sees it
if {$::env(WHATIF_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source flow/wire_rc.tcl
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(WHATIF_SPEF)] 1]
  read_spef $::env(WHATIF_SPEF)
  sta::set_path_divider /
}
# effort-matched pairs: sized on the extracted loads, before the constraints are read
if {$swap eq "pair" && [info exists ::env(WHATIF_EFFORT)]} {
  set effort $::env(WHATIF_EFFORT)
  set inverters {}
  foreach size {1 2 3 4 5 6 8 11 13} {
    set name INVx${size}_ASAP7_75t_SL
    set cap [get_property [get_lib_pins */$name/A] capacitance]
    lappend inverters [list $name [lindex $cap 0]]
  }
  set ratios {}
  foreach name $pair_names {
    set inst [$block findInst $name]
    set sta_net [sta::find_net [[[$inst findITerm Y] getNet] getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      puts "clock_whatif: no net on $name/Y in the timer"
      exit 1
    }
    set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
    set chosen [lindex $inverters end]
    foreach item $inverters {
      if {$load <= $effort * [lindex $item 1]} {
        set chosen $item
        break
      }
    }
    lassign $chosen second_name second_cap
    set ratio [expr {$load / $second_cap}]
    set best ""
    foreach item $inverters {
      set own [expr {$second_cap / [lindex $item 1]}]
      if {$best eq "" || abs(log($own / $ratio)) < abs(log([lindex $best 1] / $ratio))} {
        set best [list [lindex $item 0] $own]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $second_name]
    [$block findInst ${name}_first] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    lappend ratios [format "%.1f/%.1f" [lindex $best 1] $ratio]
  }
  puts "pairs sized at effort $effort; first/second load ratios, first ten: [lrange $ratios 0 9]"
}
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {ck_hi ck_lo}} { lappend ports $port }
  }
  board_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set half [expr {$mode eq "full_rate" ? 533.333 : 1066.667}]

proc measure {label} {
  global half
  set arrivals {}
  set differences {}
  set worst_slew 0.0
  foreach pin [all_registers -clock ck_core -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "clock_whatif: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [list $rise [get_full_name $pin]]
    lappend differences [list [expr {abs($fall - $rise) - $half}] [get_full_name $pin]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst_slew} { set worst_slew $slew }
    }
  }
  if {[llength $arrivals] < 1000} {
    puts "clock_whatif: only [llength $arrivals] registers"
    exit 1
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set differences [lsort -real -index 0 $differences]
  set at_pins {}
  foreach name {u_clock_switch.u_or/Y u_clock_switch.u_test_mux.u_mux/Y} {
    set pin [get_pins $name]
    lappend at_pins [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise] - $half}]
  }
  puts [format "%s: insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" $label \
    [lindex $arrivals end 0] [lindex $arrivals end 1] [lindex $arrivals 0 0] [lindex $arrivals 0 1] \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
  puts [format "%s: rise-to-fall difference at the switch output %.2f ps, the test mux output %.2f ps, over the registers %.2f to %.2f ps (%s)" \
    $label {*}$at_pins [lindex $differences 0 0] [lindex $differences end 0] [lindex $differences end 1]]
  puts [format "%s: worst clock-pin slew %.1f ps" $label $worst_slew]
  set histogram [dict create]
  foreach item $arrivals {
    dict incr histogram [expr {int([lindex $item 0] / 10) * 10}]
  }
  puts "$label: registers per 10 ps of arrival: $histogram"
  set histogram [dict create]
  foreach item $differences {
    dict incr histogram [expr {int(floor([lindex $item 0]))}]
  }
  puts "$label: registers per 1 ps of difference: [lsort -integer -stride 2 -index 0 $histogram]"
  if {[info exists ::env(WHATIF_DUMP)]} {
    set out [open $::env(WHATIF_DUMP) w]
    foreach item $differences {
      lassign [clock_path [lindex $item 1]] driver kind
      puts $out [format "%.3f %s %s %s" [lindex $item 0] [lindex $item 1] $driver $kind]
    }
    close $out
  }
}

# the cell that drives a register's clock pin, and the kinds of the cells from the test mux to it
proc clock_path {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "clock_whatif: no pin $pin_name in the database"
    exit 1
  }
  set net [$iterm getNet]
  set kinds {}
  set driver ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source $candidate }
    }
    if {$source eq ""} { return [list "port" "P[join [lreverse $kinds] ""]"] }
    set inst [$source getInst]
    if {$driver eq ""} { set driver [$inst getName] }
    if {[string match *u_test_mux* [$inst getName]]} { return [list $driver [join [lreverse $kinds] ""]] }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend kinds G
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match *INV* $master]} {
      lappend kinds [expr {[string match BUF* $master] ? "B" : "I"}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $driver "[join [lreverse $kinds] ""]?$master"]
    }
  }
  puts "clock_whatif: no test mux within 40 cells of $pin_name"
  exit 1
}

# the clock path to a pin, walked back through each cell's latest input edge that is not later than the output's
# first edge; behind an inverting cell the pin's first edge is a fall, and the difference is taken the other way
proc trace {name} {
  global half
  set pin [get_pins $name]
  set rows {}
  while {$pin ne ""} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set first [expr {min($rise, $fall)}]
    set sense [expr {$rise <= $fall ? "rise" : "fall"}]
    set cell [get_cells -of_objects $pin]
    lappend rows [format "  %-66s %-22s first %s %7.2f, other edge %7.2f, difference %6.2f" [get_full_name $pin] \
      [get_property $cell ref_name] $sense $first [expr {max($rise, $fall)}] [expr {abs($fall - $rise) - $half}]]
    if {[get_property $pin direction] eq "input"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    } else {
      set next ""
      set best ""
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        foreach property {arrival_max_rise arrival_max_fall} {
          set arrival [get_property $input $property]
          if {[string is double -strict $arrival] && $arrival <= $first && ($best eq "" || $arrival > $best)} {
            set best $arrival
            set next $input
          }
        }
      }
      set pin $next
    }
  }
  puts "clock path to $name:"
  foreach row [lreverse $rows] { puts $row }
}

if {$::env(WHATIF_SPEF) eq "placement"} {
  estimate_parasitics -placement
}
puts "$::env(WHATIF_DB), $corner, $mode, swap $swap ([expr {[llength $swaps] / 2}] cells, $pairs pairs)"
if {[info exists ::env(WHATIF_TRACE)]} {
  trace $::env(WHATIF_TRACE)
}
measure $swap
