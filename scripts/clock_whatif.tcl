# Clock what-if on a routed database with its extracted parasitics: ck_core insertion and skew as
# scripts/check_clock.tcl takes them (from the ck_hi or ck_lo pin, no board driver there), the spread of the
# rise-to-fall difference over the ungated registers, at the switch output (u_clock_switch.u_or/Y) and at the
# test mux output, and the worst clock-pin slew, with or without a cell swap (no placement or routing change,
# the wires as extracted).
#   WHATIF_DB, WHATIF_SPEF: database and SPEF, or placement for the flow's wire estimate
#   WHATIF_CORNER: SS, TT or FF; WHATIF_MODE: full_rate or low_rate
#   WHATIF_SWAP: none, tree (each BUFx24 on a clock net to BUFx16f), nand (the switch's AND2, AND2 and OR2 to
#   NAND2x2, which is the same function as a group), or list (WHATIF_CELLS: instance and master pairs)
#   WHATIF_TRACE (optional): a register clock pin whose clock path is listed pin by pin with both edges
# Difference: arrival of the falling edge less that of the rising edge, less half the full-rate period; a
# positive figure shortens the low phase by that much.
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
if {$corner ni {SS TT FF} || $mode ni {full_rate low_rate} || $swap ni {none tree nand list}} {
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
    lappend differences [list [expr {$fall - $rise - $half}] [get_full_name $pin]]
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
puts "$::env(WHATIF_DB), $corner, $mode, swap $swap ([expr {[llength $swaps] / 2}] cells)"
if {[info exists ::env(WHATIF_TRACE)]} {
  trace $::env(WHATIF_TRACE)
}
measure $swap
