read_db build/pinyon_sched/scan/stitched.odb

# slow corner for setup, fast for hold; the SRAMs have a typical view only
define_corners ss ff
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner process} {ss SS ff FF} {
  foreach vt {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

read_sdc constraints/full_rate.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/libraries.tcl
pad_dense_cells

# The platform's clock wire estimate is M2-like (51 ohm/um); the figures fitted to run 09's extracted tree
# replace it.
source flow/wire_rc.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# SRAM clock pins off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# The switch, the test muxes and their drivers come from the RTL at RVT and x2. They carry the whole tree,
# so they are set to SLVT and full strength here.
set db [ord::get_db]
foreach {name master} {
  u_clock_switch.u_gate_hi AND2x6_ASAP7_75t_SL
  u_clock_switch.u_gate_lo AND2x6_ASAP7_75t_SL
  u_clock_switch.u_or OR2x6_ASAP7_75t_SL
  u_clock_switch.u_test_mux.u_mux AO22x2_ASAP7_75t_SL
  u_hclk_test_mux.u_mux AO22x2_ASAP7_75t_SL
} {
  [$block findInst $name] swapMaster [$db findMaster $master]
}

# The switch and the test mux sit at the centre of the registers, so that the long run from the clock pins is
# driven by a tree buffer rather than by the switch's gates.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set centre_x [expr {int($sum_x / $count)}]
set centre_y [expr {int($sum_y / $count)}]
foreach name {u_clock_switch.u_gate_hi u_clock_switch.u_gate_lo u_clock_switch.u_or u_clock_switch.u_test_mux.u_mux
  u_clock_switch.u_enable_hi u_clock_switch.u_enable_lo} {
  set inst [$block findInst $name]
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
detailed_placement

# clock gates at SLVT and four times the drive of the RTL's, which cuts the levels below them
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}
# Dummy loads are left out, since the builder finds no layout master for its dummy cell with both corners
# loaded (CTS-0118). The clock gates form the builder's macro tree, whose default clusters of four over 67 um
# gave four delay buffers at the root to balance it.
# Run 09 read 62.1 ps on two clock pins at TT against a limit of 60, and 59.4 ps at SS on a far leaf of a
# 30-sink cluster behind an 18.5 ps wire; the builder does not hold the clock-path limit below, so the leaf
# clusters are made smaller and tighter than run 09's 30 sinks over 60 um.
set_max_transition -clock_path 45 [all_clocks]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40 -repair_clock_nets -dont_use_dummy_load

# The gates of the switch take their clock from the first buffer after the pin, ahead of the tree that the
# switch's own registers share.
foreach {gate port} {u_clock_switch.u_gate_hi ck_hi u_clock_switch.u_gate_lo ck_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set first ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set first [$iterm getInst]
    }
  }
  set level_one [[$first findITerm Y] getNet]
  set pin [[$block findInst $gate] findITerm A]
  $pin disconnect
  $pin connect $level_one
  puts "$gate from [$level_one getName]"
  # The gate's enable register, clocked on the falling edge, takes the same net as the gate, beside which it
  # stands. On the tree of the switch's other registers, whose leaves reach the reset synchronizers at the north
  # edge, u_enable_hi/CLK read 68.0 ps of slew at TT in run 11 against 60.
  set enable [string map {u_gate u_enable} $gate]
  set clock_pin [[$block findInst $enable] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $level_one
  puts "$enable from [$level_one getName]"
}

# The builder pads the register tree at the root with delay buffers to match its estimate of the gates' depth,
# and puts a buffer under each gate that drives only the next level. Both are bypassed, and their drivers take
# their loads.
# The bypassed buffers are left unconnected and deleted only after the last repair, because repair_design
# stopped on a stale pin (ORD-2018) when they were deleted here.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

set bypassed {}
proc bypass {buffer} {
  global bypassed
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [loads $output] {
    $load disconnect
    $load connect $input
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  lappend bypassed $buffer $output
}

set root_net [[[$block findInst u_clock_switch.u_test_mux.u_mux] findITerm Y] getNet]
set padded 1
while {$padded} {
  set padded 0
  foreach iterm [loads $root_net] {
    set inst [$iterm getInst]
    if {[string match delaybuf* [$inst getName]]} {
      bypass $inst
      set padded 1
      break
    }
  }
}
# The delay buffers further down the gates' tree go too. Run 11's latest register (358.2 ps against the budget of
# 350) sat behind one of them: root 142 ps, two tree levels to 203, a leaf buffer behind a long wire to 275, the delay
# buffer to 308, the window's field gate to 346 and its buffer to 383 (SS, board driver included). The registers
# that they delay are the latest of the tree, so taking them out shortens insertion and skew alike.
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_ck_core [$inst getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
    bypass $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set only [loads [[$inst findITerm GCLK] getNet]]
  if {[llength $only] == 1 && [string match BUF* [[[[lindex $only 0] getInst] getMaster] getName]]} {
    bypass [[lindex $only 0] getInst]
  }
}
puts "ck_core tree: [expr {[llength $bypassed] / 2}] buffers bypassed"

# Tree buffers: each BUFx24 that the builder placed on a clock net becomes a BUFx16f. In run 16's routed tree
# every BUFx24 stage delayed a falling edge about 3 ps more than a rising one at SS (the full-rate low phase at
# the latest ungated register was 32 ps short of half the period, the pulse check of the rate switch), and its
# delay at the tree's loads was above a BUFx16f's. On run 16's extracted wires the swap read 14.7 ps less
# insertion at the latest register and 6.8 ps less rise-to-fall difference at SS (runs/17_balanced_tree.rst).
# A BUFx16f is narrower than a BUFx24 with the same origin, so the swap makes no overlap.
set tree_swaps 0
set bufx16f [$db findMaster BUFx16f_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_SL"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  $inst swapMaster $bufx16f
  incr tree_swaps
}
puts "ck_core tree: $tree_swaps BUFx24 made BUFx16f"

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register arrivals at SS
set arrivals [dict create]
foreach pin [all_registers -clock ck_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    dict set arrivals [plain [get_full_name $pin]] $arrival
  }
}
set sorted [lsort -real [dict values $arrivals]]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]
puts [format "ck_core registers: %d, earliest %.1f, median %.1f, latest %.1f ps" [llength $sorted] \
  [lindex $sorted 0] $target [lindex $sorted end]]

# Arrival at the sinks of each net in the tree below the root. A net's figure is that of its earliest sink.
proc tree_nets {root} {
  global arrivals
  set found [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set earliest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [plain [$inst getName]]/[[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[dict exists $arrivals $pin]} {
        set arrival [dict get $arrivals $pin]
      } else {
        continue
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    if {$earliest ne ""} {
      dict set found $net $earliest
    }
  }
  return $found
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Far registers. A register far from its leaf buffer hangs on a long wire. Run 12 read 85.15 ps of slew at TT on
# u_channel0.u_window.g_entry[10].entry_bank[0]/CLK, 48 um from its leaf buffer, against a limit of 60 ps, so run 13
# gave each register more than 40 um away a buffer of its own beside it. Run 14 then read 82.7 ps at TT on four
# registers 29.5 to 35.6 um from the leaf clkbuf_2_3__f_u_channel1.u_window.g_entry[21].field_clk, whose routed net
# ran 116 um three ways to nine loads (24 fF behind 2,848 ohm); global route had estimated 33.4 ps there, so the
# miss is made in detailed routing and no later stage sees it coming (runs/15_clock_layers.rst).
# Each leaf is therefore kept short: the registers more than 25 um from their leaf buffer are grouped, each with
# the far registers within 12 um of the farthest one left, and each group gets a buffer at its centre on the same
# leaf net, so that the leaf's long branches carry one buffer input instead of the registers and their wires. The
# clock switch's enable registers keep the net of their gate (see above), and clock gates are left where they are.
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {25 * $dbu}]
set group_reach [expr {12 * $dbu}]
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
  lassign [$source getAvgXY] ok sx sy
  set far {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_switch.u_enable_* [$inst getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance > $far_limit} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  if {[llength $far]} {
    lappend far_nets [list $net $far [[$source getInst] getName]]
  }
}
set far_sinks 0
set far_groups 0
foreach entry $far_nets {
  lassign $entry net far leaf
  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y seed_distance
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set name far_group_${far_groups}
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] ${name}_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clock_net
    }
    $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    puts [format "%s drives %d registers up to %.1f um from %s" ${name}_buffer [llength $group] \
      [expr {$seed_distance / $dbu}] $leaf]
    incr far_sinks [llength $group]
    incr far_groups
  }
}
puts "$far_sinks registers more than 25 um from their leaf buffer, in $far_groups groups with a buffer each"

# Each SRAM pair of clock pins carries 50 fF, as much as a hundred registers, so it gets a driver of its own
# beside the pins. That driver hangs on the nearby tree net whose arrival, plus the driver's own delay, comes
# closest to the registers' median, so that the SRAM is clocked with the registers around it.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_delay 30.0
set reach [expr {40 * $dbu}]
set sram_drivers {}
foreach {inst pin net_name} [concat {*}$sram_clocks] {
  if {$pin ne "rclk"} continue
  set candidates [tree_nets [$block findNet $net_name]]
  lassign [[$inst findITerm rclk] getAvgXY] ok x y
  set best ""
  set best_cost ""
  dict for {net arrival} $candidates {
    set distance [net_distance $net $x $y]
    if {$distance > $reach} continue
    set cost [expr {abs($arrival + $sram_buffer_delay - $target) + 0.5 * $distance / $dbu}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tree net within reach of [$inst getName]"
  }
  set name [string map {. _ [ _ ] _} [plain [$inst getName]]]_clock
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] ${name}_buffer]
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm rclk] connect $clock_net
  [$inst findITerm wclk] connect $clock_net
  $buffer setLocation [expr {int($x) - 2 * $dbu}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_drivers $buffer
  puts [format "%s from %s (sinks at %.1f ps)" [$inst getName] [$best getName] [dict get $candidates $best]]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement
foreach {inst pin net_name} [concat {*}$sram_clocks] {
  set name [plain [$inst getName]]/$pin
  puts [format "%s at %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}

# test_mode and scan_en: every mode holds them by case analysis, so no repair sees their loads. In run 09
# test_mode reached 239 clock-gate SE pins from its port buffer at up to 1.59 ns. Lifted here, Liberty's slew
# and capacitance limits give both a buffer tree; no functional or shift path passes through them.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
global_connect
detailed_placement
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets from the mean arrival. The constraints are read on estimated wires, as sign-off reads them on
# extracted ones, since the register that the budgets take as reference is picked when they are read
# (runs/12_closure.rst), and the wires are estimated again for the ports' loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/full_rate.sdc
estimate_parasitics -placement
report_clock_latency -clocks {ck_core hclk}

# setup first, then hold at both corners
# With the wire figures of runs/10_rc_correlation.rst, placement parasitics overstate slack by up to 60 ps (95th
# percentile of run 09's worst 300 endpoints), hence the margin.
repair_timing -setup -setup_margin 60 -verbose
# The hold buffers are barred with the other *xp* cells. Freed here, each does the work of two or three
# BUFx2, which took about two buffers a failing endpoint without them (run 07).
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# buffer pruning would drop them again as slow
set_opt_config -disable_buffer_pruning true
# Run 11 met hold here with 10 ps of margin and missed it by 6.9 ps at FF at the input ports, because the stages
# read the constraints before their wires (runs/12_closure.rst). Run 12 took 20 ps here: 1,192 hold buffers, and
# setup fell from +60.28 to +4.97 ps. Read after the estimate, the constraints see the input ports as sign-off
# does, and a 20 ps margin then took 7,256 buffers on run 12's scan database, so the margin is 10 ps again.
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

foreach {buffer net} $bypassed {
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
file mkdir build/pinyon_sched/cts
write_db build/pinyon_sched/cts/cts.odb
