read_db build/pinyon_sched/synth/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# measured area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQNx* [$master getName]] && ![string match u_clock_switch.* [$inst getName]]} {
    set scan_area [expr {$scan_area + [master_area [$scan_flop getName]] - $area}]
  }
}
puts [format "cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]

# The outline was fixed at RTL freeze (signoff/pinyon_sched.limits.toml, goal die_area_um2): die 128.682 x 179.550
# um, 1.4 to 1. The core inside it is sized here from the measured area at the 53% starting utilization, by an
# equal margin on every side of at least 1.08 um. The margin moves in steps of 0.54 um, two rows and ten sites,
# so that rows and sites keep their place on the M1, M2 and M3 tracks.
set site_width 0.054
set row_height 0.27
set die_width 128.682
set die_height 179.550
set target_utilization 0.53
set margin_step 0.54
set margin_floor 1.08
set design_area [expr {$cell_area + $scan_area + $macro_area}]
set edge_sum [expr {$die_width + $die_height}]
set spare [expr {$die_width * $die_height - $design_area / $target_utilization}]
set margin [expr {($edge_sum - sqrt($edge_sum * $edge_sum - 4 * $spare)) / 4}]
set margin [expr {max($margin_floor, round($margin / $margin_step) * $margin_step)}]
set margin [expr {round($margin * 1000) / 1000.0}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {figure step} [list $core_width $site_width $core_height $row_height] {
  if {abs($figure / $step - round($figure / $step)) > 1e-6} {
    error "core edge $figure um is not a whole number of $step um steps"
  }
}
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > 0.60} {
  error "the synthesized cells fill [format %.1f [expr {100 * $utilization}]]% of the frozen core"
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set middle [expr {$core_bottom + $core_height / 2}]

# macros by master and channel
set line_rams {}
set queue_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend line_rams [$inst getName] }
    fakeregfile_64x64 { lappend queue_rams [$inst getName] }
  }
}
set line_rams [lsort -dictionary $line_rams]
set queue_rams [lsort -dictionary $queue_rams]
if {[llength $line_rams] != 8 || [llength $queue_rams] != 2} {
  error "expected 8 line SRAMs and 2 queue SRAMs, found [llength $line_rams] and [llength $queue_rams]"
}
set line_master [$db findMaster fakeregfile_128x64]
set line_width [expr {double([$line_master getWidth]) / $dbu}]
set line_height [expr {double([$line_master getHeight]) / $dbu}]
set queue_master [$db findMaster fakeregfile_64x64]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]

# The line SRAM column is four high with no gap, so the core must clear it with a halo at each end.
set halo 1.08
set column_floor [expr {4 * $line_height + 2 * $halo}]
puts [format "line SRAM column needs %.2f um of core height, core has %.2f um" $column_floor $core_height]
if {$column_floor > $core_height} {
  error "the four-high line SRAM column does not fit the core height; the macro field must be rearranged"
}

# Pin channel between the two columns. One row of the field holds two SRAMs, their input and output registers
# and two hold buffers per input, all at half density; every input but the clocks and the mask needs hold.
set sram_inputs 0
set sram_outputs 0
foreach mterm [$line_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  if {[$mterm getIoType] eq "OUTPUT"} {
    incr sram_outputs
  } elseif {$name ni {rclk wclk} && ![string match wmask_in* $name]} {
    incr sram_inputs
  }
}
set channel_area [expr {2 * ($sram_inputs + $sram_outputs) * [master_area SDFHx1_ASAP7_75t_L] \
  + 2 * 2 * $sram_inputs * [master_area BUFx2_ASAP7_75t_L]}]
set channel_width [expr {ceil(($channel_area / ($line_height * 0.5) + 2 * $halo) / $site_width) * $site_width}]
puts [format "pin channel %.3f um for %d inputs and %d outputs per SRAM" $channel_width $sram_inputs $sram_outputs]

# Line SRAMs: the east column is flush with the core edge in R0 and the west column is mirrored, so both
# face the channel. Channel 0 takes the southern two rows and channel 1 the northern two.
set east_x [expr {$core_right - $line_width}]
set west_x [expr {$east_x - $channel_width - $line_width}]
set field_bottom [expr {$middle - 2 * $line_height}]
foreach channel {0 1} {
  set index 0
  foreach name $line_rams {
    if {![string match u_channel${channel}.* $name]} continue
    set y [expr {$field_bottom + (2 * $channel + $index / 2) * $line_height}]
    if {$index % 2} {
      place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    } else {
      place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    }
    incr index
  }
}

# Queue SRAMs in the west half of their strips, facing east toward the window. The ingress logic keeps the
# quarter of the width west of them.
set queue_x [expr {$core_left + ceil(($core_width / 4 - $queue_width / 2) / $site_width) * $site_width}]
foreach name $queue_rams {
  regexp {^u_channel(\d)} $name -> channel
  set y [expr {$core_bottom + (2 * $channel + 1) * $core_height / 4 - $queue_height / 2}]
  place_macro -macro_name $name -location [list $queue_x $y] -orientation MY
}
foreach name [concat $line_rams $queue_rams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-out around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins, spread evenly over their stretch of an edge in the order given, alternating between the layers
proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

proc place_edge {names layers edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      west { set location [list 0 $position]; set size [list 0.4 $width] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position]; set size [list 0.4 $width] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]]; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# East pins on M6 only, since M1 to M4 are blocked over the flush column. The PHY clocks sit together at
# mid-height, with channel 0 south of them and channel 1 north, write data beside the SRAM rows that hold it.
set commands {row_cmd row_bank row_addr col_cmd col_bank col_addr col_tag}
set east0 {}
foreach field $commands {
  lappend east0 {*}[bus_bits phy0_${field}*]
}
lappend east0 phy0_wdata_valid {*}[bus_bits {phy0_wdata\[*}]
set east1 [concat [bus_bits {phy1_wdata\[*}] phy1_wdata_valid]
foreach field [lreverse $commands] {
  lappend east1 {*}[lreverse [bus_bits phy1_${field}*]]
}
place_edge $east0 M6 east 0 [expr {$middle - 1}]
place_edge {phy_rate_lo ck_hi ck_lo} M6 east [expr {$middle - 1}] [expr {$middle + 1}]
place_edge $east1 M6 east [expr {$middle + 1}] $die_height

# West pins on M4 and M6, each channel's requests and lines in its own half
place_edge [concat [bus_bits req0_*] [bus_bits wd0_*]] {M4 M6} west 0 [expr {$middle - 1}]
place_edge slice_rate_lo M4 west [expr {$middle - 1}] [expr {$middle + 1}]
place_edge [concat [bus_bits req1_*] [bus_bits wd1_*]] {M4 M6} west [expr {$middle + 1}] $die_height

# North pins on M5 and M7: test and reset to the west, AHB to the east
set north [concat [bus_bits scan_*] test_mode core_rst_n hclk hresetn]
foreach name [bus_bits h*] {
  if {$name ni {hclk hresetn}} {
    lappend north $name
  }
}
place_edge $north {M5 M7} north 0 $die_width

write_db build/pinyon_sched/floorplan.odb
