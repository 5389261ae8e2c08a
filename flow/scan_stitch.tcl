source flow/libraries.tcl
read_libraries SS
read_db build/pinyon_sched/place.odb
read_sdc constraints/full_rate.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# The first cell that is not a buffer, inverter or clock gate names the clock. Before the tree only the clock
# gates stand between a register and the test mux of its root.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set source [driver $net]
    if {$source eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
}

# Removes the buffers and ties that drove the old scan ties and now drive nothing
proc prune {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]]} return
  set source [driver $net]
  if {$source eq ""} return
  set inst [$source getInst]
  if {![is_buffer $inst] && ![is_tie $inst]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune $input
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net behind an input port's buffer. A port without one gets a buffer, since every switching port needs its own.
# Names of new objects carry the port's bit as _N, not [N]: extraction escapes a bracket inside a name, and
# sign-off then found no parasitics for 32 such nets in run 09 and its power run stopped.
proc object_name {port suffix} {
  return [string map {[ _ ] {}} $port]_$suffix
}

proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set sinks [loads $net]
  if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
    set buffer [[lindex $sinks 0] getInst]
    set output [$buffer findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [object_name $name buffered]]
    }
    return [$output getNet]
  }
  if {[llength $sinks]} {
    error "$name already drives [llength $sinks] pins"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [object_name $name buffer]]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block [object_name $name buffered]]
  [$buffer findITerm Y] connect $buffered
  place_near $buffer {*}[pin_centre $bterm]
  return $buffered
}

# Input pin of the cell that carries a tie to an output port, which the chain's last register then drives
proc port_output_pin {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set source [driver $net]
  if {$source eq ""} {
    error "$name has no driver"
  }
  set inst [$source getInst]
  if {[is_tie $inst]} {
    $source disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [object_name $name buffer]]
    [$buffer findITerm Y] connect $net
    place_near $buffer {*}[pin_centre $bterm]
    set tie_net [odb::dbNet_create $block [object_name $name tie]]
    $source connect $tie_net
    [$buffer findITerm A] connect $tie_net
    set inst $buffer
  }
  while {[is_buffer $inst]} {
    set input [$inst findITerm A]
    set upstream [driver [$input getNet]]
    if {$upstream eq ""} {
      error "$name is not tied: [[$input getNet] getName] has no driver"
    }
    if {[is_tie [$upstream getInst]]} {
      return $input
    }
    set inst [$upstream getInst]
  }
  error "$name is driven by [$inst getName], not by a tie"
}

# scan registers by clock
set roots [dict create u_clock_switch.u_test_mux.u_mux ck_core u_hclk_test_mux.u_mux hclk]
set domains [dict create ck_core {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $roots $root]} {
    error "scan register [$inst getName] is clocked from '$root', which is neither ck_core nor hclk"
  }
  dict lappend domains [dict get $roots $root] $inst
}
set total [expr {[llength [dict get $domains ck_core]] + [llength [dict get $domains hclk]]}]
puts "scan registers: ck_core [llength [dict get $domains ck_core]], hclk [llength [dict get $domains hclk]]"

# chains shared out by register count, at least one for hclk
set chain_count 16
set hclk_chains [expr {max(1, round($chain_count * double([llength [dict get $domains hclk]]) / $total))}]
set chain_counts [dict create ck_core [expr {$chain_count - $hclk_chains}] hclk $hclk_chains]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y $inst]
}

# Rows of a few cell heights, walked in alternate directions, top down or bottom up
proc serpentine {points band downward} {
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {int([lindex $point 1] / $band)}] $point
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend order [lindex $point 2]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# A synchronizer's first stage must not drive a scan output, where its metastable value would leave the block.
proc first_stage {inst} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] && [driver $net] eq ""}]
}

# Each clock's registers are cut into strips of equal count from west to east. A chain runs down the west
# half of its strip and back up the east half, so it starts and ends near the north edge with the scan pins.
set band [expr {4 * 0.27 * $dbu}]
set chains {}
foreach domain {ck_core hclk} {
  set points [lsort -integer -index 0 [lmap inst [dict get $domains $domain] {location $inst}]]
  set count [dict get $chain_counts $domain]
  set size [llength $points]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $points $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 $middle-1] $band 1] \
      [serpentine [lrange $members $middle end] $band 0]]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }
    lappend chains [list $domain [lindex [lindex $members 0] 0] $order]
  }
}

# The hclk chain always takes the last pin pair, which the constraints time against hclk. The ck_core chains
# take the others in west to east order of the pins and of the strips.
if {$hclk_chains != 1} {
  error "the constraints expect one hclk chain, not $hclk_chains"
}
set hclk_port [expr {$chain_count - 1}]
set pin_order {}
for {set k 0} {$k < $hclk_port} {incr k} {
  set x_in [lindex [pin_centre [$block findBTerm scan_in\[$k\]]] 0]
  set x_out [lindex [pin_centre [$block findBTerm scan_out\[$k\]]] 0]
  lappend pin_order [list $k [expr {($x_in + $x_out) / 2}]]
}
set pin_order [concat [lsort -integer -index 1 $pin_order] [list [list $hclk_port 0]]]
set core_chains [lsort -integer -index 1 [lsearch -all -inline -index 0 $chains ck_core]]
set chains [concat $core_chains [lsearch -all -inline -index 0 $chains hclk]]

# disconnect the ties on SE and SI
set old_nets [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
        # the swap marks its tie net dont_touch to keep repair off it until stitching
        $net setDoNotTouch 0
        $iterm disconnect
      }
    }
  }
}

# stitch
set scan_enable [port_input_net scan_en]
file mkdir build/pinyon_sched/scan
set chain_file [open build/pinyon_sched/scan/chains.txt w]
foreach chain $chains pin $pin_order {
  lassign $chain domain x order
  set k [lindex $pin 0]
  set previous [port_input_net scan_in\[$k\]]
  set index 0
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_link_${k}_$index]
    }
    set previous [$output getNet]
    incr index
  }
  set tie_input [port_output_pin scan_out\[$k\]]
  set tie_net [$tie_input getNet]
  $tie_input disconnect
  $tie_input connect $previous
  dict set old_nets [$tie_net getName] 1

  puts $chain_file "chain $k $domain [llength $order]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
  puts "chain $k: $domain, [llength $order] registers"
}
close $chain_file

foreach name [dict keys $old_nets] {
  prune $name
}

# buffer scan_en and the long links, then legalize
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db build/pinyon_sched/scan/stitched.odb
