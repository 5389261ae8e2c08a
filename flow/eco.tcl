read_db build/pinyon_sched/final/final.odb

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

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_opt_config -disable_buffer_pruning true
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_slack {label} {
  puts [format "%s: setup ss %.2f ps, hold ff %.2f ps, hold ss %.2f ps, setup ff %.2f ps, tns %.2f ps" $label \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min] [worst_slack -corner ss -min] \
    [worst_slack -corner ff -max] [total_negative_slack -max]]
}

# pins of a net with their cells, to find the nets that the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

proc write_outputs {} {
  check_placement
  report_design_area

  write_db build/pinyon_sched/eco/eco.odb
  write_def build/pinyon_sched/eco/eco.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical build/pinyon_sched/eco/eco.v
}

# Extraction rewrites the wires in memory and drops the router's patches (run 09: 15,636 M2 minimum-area faults
# in the sign-off's routing check on a database written after it), so the routed database is extracted in a
# session of its own. ASAP7 has one set of RC rules, and the same SPEF serves both corners.
file mkdir build/pinyon_sched/eco
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set script [open build/pinyon_sched/eco/extract.tcl w]
puts $script "read_db build/pinyon_sched/final/final.odb"
# The technology LEF gives the cuts no resistance, so the platform's figures for them are set first, as the
# views do and as sign-off's extraction does ('signoff help timing': via resistance as for ir).
puts $script {set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]}
puts $script {while {[gets $rc line] >= 0} {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
  }
}}
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $rules"
puts $script "write_spef build/pinyon_sched/eco/routed.spef"
close $script
exec openroad -exit -no_init -threads 1 -log build/pinyon_sched/logs/eco_extract.log build/pinyon_sched/eco/extract.tcl \
  >@ stdout 2>@ stderr
read_spef -corner ss build/pinyon_sched/eco/routed.spef
read_spef -corner ff build/pinyon_sched/eco/routed.spef
# The constraints come after the parasitics, as in sign-off: the port budgets take the register whose clock
# arrives at the mean as their reference, and without wires a different register is picked. On run 11 that put the
# launch at wd0_data[90] 19.5 ps later at FF than sign-off's, and its hold read +12.5 ps against sign-off's -6.9.
set ::clock_tree_built 1
read_sdc constraints/full_rate.sdc
report_slack routed
report_tns

# Threshold-voltage swaps only. The three flavours of a cell share one layout but for the implant, so a swap
# changes no wire and the extracted parasitics stay valid: the database needs no new routing, only a new GDS.
# A patch route after buffering was tried on run 11's database (runs/12_closure.rst): with the guides of the
# untouched nets cleared it routed only the 64 changed nets, but its first pass still covered the whole die
# (26 minutes and 27 GB on 6 threads), left 662 spacing and short faults among the existing wires, and its
# second pass had not ended 24 minutes later.

set block [ord::get_db_block]
set db [ord::get_db]
# margins: the swap is kept only where every path through the cell keeps this much setup and hold slack at both
# corners, and where the cell's output slew stays this far under Liberty's 320 ps at SS
set hold_target 2.0
set setup_keep 5.0
set slew_limit 288.0
set swaps 0

# The database instance of a timer's cell name. The database keeps the brackets of flattened names escaped
# (clkbuf_1_0__f_u_channel0.u_window.g_entry\[29\].line_clk), so a lookup by the timer's name finds nothing
# there: until run 17 every swap below skipped such cells without a word.
proc db_inst {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {$cell eq ""} {
    error "no cell $inst_name"
  }
  return [sta::sta_to_db_inst $cell]
}

proc flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

proc output_pins {inst_name} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend found $pin
    }
  }
  return $found
}

proc worst_of {pins property} {
  set worst ""
  foreach pin $pins {
    foreach value [list [get_property $pin $property]] {
      if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

proc max_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Tries one flavour step on an instance. direction slower: SL to L to R, for hold; faster: R to L to SL, for
# setup. Kept when the guard holds, undone otherwise.
proc try_swap {inst_name direction} {
  global db block setup_keep hold_target slew_limit swaps
  set inst [db_inst $inst_name]
  if {$inst eq "NULL" || [$inst isFixed]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set name [$master getName]
  if {[regexp {^(ICG|DFF|SDF|DLL|TAP|FILL|DECAP)} $name]} { return 0 }
  set parts [flavour $name]
  if {$parts eq ""} { return 0 }
  lassign $parts stem vt
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set index [lsearch $order $vt]
  if {$index < 0 || $index == 2} { return 0 }
  set target [$db findMaster $stem[lindex $order [expr {$index + 1}]]]
  if {$target eq "NULL"} { return 0 }
  set pins [output_pins $inst_name]
  set before_setup [worst_of $pins slack_max]
  set before_hold [worst_of $pins slack_min]
  if {$before_setup eq "" || $before_hold eq ""} { return 0 }
  $inst swapMaster $target
  set after_setup [worst_of $pins slack_max]
  set after_hold [worst_of $pins slack_min]
  if {$direction eq "slower"} {
    set ok [expr {$after_setup ne "" && $after_setup >= min($setup_keep, $before_setup) \
      && [max_slew $pins] <= $slew_limit && $after_hold > $before_hold}]
  } else {
    set ok [expr {$after_hold ne "" && $after_hold >= min($hold_target, $before_hold) && $after_setup > $before_setup}]
  }
  if {!$ok} {
    $inst swapMaster $master
    return 0
  }
  incr swaps
  return 1
}

# The failing endpoints with the cells of each one's worst path, from its end back to its start. They are
# collected before any swap, since a swap invalidates the path objects.
proc failing_paths {kind corner limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -slack_max $limit -group_path_count 3000 \
      -endpoint_path_count 1] {
    # Points ahead of the startpoint belong to the clock: an input delay is taken from a pin after the clock
    # switch, so a port's path begins with the root of the tree, which is not to be swapped.
    set start [get_full_name [get_property $path_end startpoint]]
    set points {}
    set started 0
    foreach point [get_property $path_end points] {
      set full [get_full_name [get_property $point pin]]
      if {$full eq $start} {
        set started 1
      }
      if {$started} {
        lappend points $full
      }
    }
    if {!$started} {
      error "startpoint $start is not on its own path"
    }
    set cells {}
    set end [lindex $points end]
    foreach full [lreverse $points] {
      set slash [string last / $full]
      if {$slash < 0} continue
      set cell [string range $full 0 [expr {$slash - 1}]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    lappend found [list $end $cells]
  }
  return $found
}

proc endpoint_slack {end kind} {
  return [get_property [get_pins $end] [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
}

# Clock skew. The ck_core skew target is 80 ps between the earliest and the latest register at SS on extracted
# wires (scripts/check_clock.tcl measures it). Run 16 read 97.2 ps: a few line-clock leaves of channel 0 sit close
# to the root (earliest 265.3 ps against a latest of 362.6). A clock buffer or clock gate that drives registers
# earlier than the latest register less the target is slowed a flavour step at a time, SL to L to R. The layout
# stays the same, as for the swaps below. A step is kept when no register becomes later than the latest one was,
# and when setup at SS and hold at both corners stay at or above the smaller of their figure before the step and
# the margins above; otherwise it is undone and the driver one level up is tried, which must pass the same test.
set skew_target 76.0
# Sign-off holds clock pins to 60 ps at TT; slews at SS are the larger, so a step that leaves any pin of the
# driven net over 57 ps at SS is undone.
set clock_slew_limit 57.0
set skew_swaps 0

proc core_arrivals {} {
  set found {}
  foreach pin [all_registers -clock ck_core -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend found [list $arrival $pin]
  }
  return [lsort -real -index 0 $found]
}

proc global_slacks {} {
  return [list [worst_slack -corner ss -max] [worst_slack -corner ff -min] [worst_slack -corner ss -min]]
}

# the driving instance of a pin's net, if it is a buffer or a clock gate on the clock
proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(BUF|ICG|HB)} [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}

proc clock_input {inst_name} {
  set cell [get_cells $inst_name]
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

proc skew_swap {inst_name latest} {
  global db block setup_keep hold_target swaps skew_swaps clock_slew_limit
  set inst [db_inst $inst_name]
  if {$inst eq "NULL" || [$inst isFixed]} { return 0 }
  set master [$inst getMaster]
  set parts [flavour [$master getName]]
  if {$parts eq ""} { return 0 }
  lassign $parts stem vt
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} { return 0 }
  set target [$db findMaster $stem$next]
  if {$target eq "NULL"} { return 0 }
  lassign [global_slacks] setup_before hold_ff_before hold_ss_before
  $inst swapMaster $target
  lassign [global_slacks] setup_after hold_ff_after hold_ss_after
  set new_latest [lindex [core_arrivals] end 0]
  set slew [max_slew [get_pins -of_objects [get_nets -of_objects [output_pins $inst_name]]]]
  set ok [expr {$new_latest <= $latest + 0.01 && $slew <= $clock_slew_limit \
    && $setup_after >= min($setup_keep, $setup_before) \
    && $hold_ff_after >= min($hold_target, $hold_ff_before) \
    && $hold_ss_after >= min($hold_target, $hold_ss_before)}]
  if {!$ok} {
    puts [format "skew: %s to %s undone: latest %.2f (before %.2f), setup ss %.2f (%.2f), hold ff %.2f (%.2f), hold ss %.2f (%.2f), slew %.1f ps" \
      $inst_name $next $new_latest $latest $setup_after $setup_before $hold_ff_after $hold_ff_before $hold_ss_after $hold_ss_before $slew]
    $inst swapMaster $master
    return 0
  }
  incr swaps
  incr skew_swaps
  puts [format "skew: %s %s -> %s" $inst_name [$master getName] [$target getName]]
  return 1
}

set arrivals [core_arrivals]
set latest [lindex $arrivals end 0]
puts [format "skew at ss before: earliest %.1f ps (%s), latest %.1f ps (%s), %.1f ps; %d registers (arrivals include the board's driver at the clock pin)" \
  [lindex $arrivals 0 0] [get_full_name [lindex $arrivals 0 1]] $latest [get_full_name [lindex $arrivals end 1]] \
  [expr {$latest - [lindex $arrivals 0 0]}] [llength $arrivals]]
set refused {}
for {set round 0} {$round < 8} {incr round} {
  set arrivals [core_arrivals]
  set floor [expr {$latest - $skew_target}]
  set drivers {}
  foreach item $arrivals {
    lassign $item arrival pin
    if {$arrival >= $floor} break
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      error "register clock pin [get_full_name $pin] has no buffer or clock gate as its driver"
    }
    if {$driver ni $drivers} { lappend drivers $driver }
  }
  if {[llength $drivers] == 0} break
  set progress 0
  foreach driver $drivers {
    # the driver itself, else each level above it in turn
    set candidate $driver
    for {set level 0} {$level < 3 && $candidate ne ""} {incr level} {
      if {$candidate ni $refused} {
        if {[skew_swap $candidate $latest]} {
          incr progress
          break
        }
        lappend refused $candidate
      }
      set input [clock_input $candidate]
      set candidate [expr {$input eq "" ? "" : [clock_driver $input]}]
    }
  }
  puts "skew round $round: [llength $drivers] drivers of registers under [format %.1f $floor] ps, $progress steps kept"
  if {$progress == 0} break
}
set arrivals [core_arrivals]
puts [format "skew at ss after: earliest %.1f ps (%s), latest %.1f ps, %.1f ps; %d clock buffer and gate steps" \
  [lindex $arrivals 0 0] [get_full_name [lindex $arrivals 0 1]] [lindex $arrivals end 0] \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] $skew_swaps]
report_slack "after skew swaps"

# Slew: sign-off holds every pin to Liberty's 320 ps at SS. In run 13 the net of the clock switch's enable
# register u_enable_hi (a DFFLQNx1 driving the AND2x6 of its gate and an OR3) read 355 ps after detailed route,
# where global route had seen it under its repair margin. The driver of each net over the target is made faster a
# flavour step at a time, flip-flops included, since a swap changes no layout (an LVT DFFLQNx1 there reads 292 ps,
# an SLVT one 255 ps). A swap is kept when the net's worst slew falls and its hold slack stays at or above
# min(hold_target, its slack before).
set slew_target 300.0

proc net_slew {driver_pin} {
  return [max_slew [get_pins -of_objects [get_nets -of_objects $driver_pin]]]
}

# the pins over the target at SS, from the timer's own slew check with the limit lowered to the target
proc slew_violators {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner ss
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      if {abs($limit - $target) > 0.01} {
        error "slew check reads a limit of $limit on $pin, not the target $target"
      }
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $pins
}

proc slew_swap {driver_pin} {
  global db block hold_target slew_target swaps
  set inst_name [get_full_name [get_cells -of_objects $driver_pin]]
  set inst [db_inst $inst_name]
  if {$inst eq "NULL" || [$inst isFixed]} { return 0 }
  set kept 0
  for {set step 0} {$step < 2} {incr step} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(ICG|TAP|FILL|DECAP)} $name]} { return $kept }
    set parts [flavour $name]
    if {$parts eq ""} { return $kept }
    lassign $parts stem vt
    set next [dict get {R L L SL SL {}} $vt]
    if {$next eq ""} { return $kept }
    set target [$db findMaster $stem$next]
    if {$target eq "NULL"} { return $kept }
    set pins [output_pins $inst_name]
    set before_slew [net_slew $driver_pin]
    set before_hold [worst_of $pins slack_min]
    $inst swapMaster $target
    set after_slew [net_slew $driver_pin]
    set after_hold [worst_of $pins slack_min]
    set hold_ok [expr {$before_hold eq "" || ($after_hold ne "" && $after_hold >= min($hold_target, $before_hold))}]
    if {!($after_slew < $before_slew && $hold_ok)} {
      $inst swapMaster $master
      return $kept
    }
    puts [format "slew: %s %s -> %s, %.1f -> %.1f ps" $inst_name $name [$target getName] $before_slew $after_slew]
    incr swaps
    incr kept
    if {$after_slew <= $slew_target} { return $kept }
  }
  return $kept
}

set slew_pins [slew_violators $slew_target]
set drivers {}
foreach name $slew_pins {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    # a tie cell's net is constant and has no transition to repair (run 13: one TIEHIx1 with 632 loads)
    if {[get_property $pin direction] eq "output" && [get_full_name $pin] ni $drivers
        && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend drivers [get_full_name $pin]
    }
  }
}
set slew_swaps 0
foreach driver $drivers {
  set kept [slew_swap [get_pins $driver]]
  if {$kept == 0} {
    set cell [get_cells -of_objects [get_pins $driver]]
    puts [format "slew: %s (%s) left at %.1f ps, no faster flavour kept" $driver [get_property $cell ref_name] \
      [net_slew [get_pins $driver]]]
  }
  incr slew_swaps $kept
}
set left 0
foreach name [slew_violators $slew_target] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] eq "output" && [get_full_name $pin] in $drivers} {
      incr left
      break
    }
  }
}
puts "slew at ss: [llength $slew_pins] pins over $slew_target ps, [llength $drivers] nets that are not constant,\
  $slew_swaps swaps, $left pins of those nets over after"
report_slack "after slew swaps"

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "no setup or hold miss: $swaps swaps in all"
  write_outputs
  file copy -force build/pinyon_sched/eco/routed.spef build/pinyon_sched/eco/eco.spef
  exit
}

# hold: the failing endpoints at each corner, worst first, each cell of the path slowed a step at a time
foreach corner {ff ss} {
  for {set round 0} {$round < 4} {incr round} {
    set paths [failing_paths min $corner $hold_target]
    if {[llength $paths] == 0} break
    set progress 0
    foreach item $paths {
      lassign $item end cells
      foreach cell $cells {
        if {[endpoint_slack $end min] >= $hold_target} break
        incr progress [try_swap $cell slower]
      }
    }
    puts "hold at $corner, round $round: [llength $paths] endpoints under $hold_target ps, $progress swaps"
    if {$progress == 0} break
  }
}

# Hold on a path with no cell between two registers. Run 23's scan chain joined
# u_channel1.u_window.g_entry[0].entry_write to the SI of u_channel1.u_window.line_ready[19], whose clock
# arrives 95 ps later at FF (-13.07 ps), and the step above swaps no flip-flop. The launch side is made slower:
# the buffer and the gate above the launching register, then the register itself, a flavour step at a time. A
# step is kept when the endpoint gains, when no register becomes later than the latest one was, when the clock
# slew stays under the limit of the skew step, and when setup at SS and hold at both corners stay at or above
# the smaller of their figure before the step and the margins.
proc launch_swap {inst_name end} {
  global db setup_keep hold_target swaps clock_slew_limit
  set inst [db_inst $inst_name]
  if {$inst eq "NULL" || [$inst isFixed]} { return 0 }
  set master [$inst getMaster]
  set parts [flavour [$master getName]]
  if {$parts eq ""} { return 0 }
  lassign $parts stem vt
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} { return 0 }
  set target [$db findMaster $stem$next]
  if {$target eq "NULL"} { return 0 }
  set latest [lindex [core_arrivals] end 0]
  set end_before [endpoint_slack $end min]
  lassign [global_slacks] setup_before hold_ff_before hold_ss_before
  $inst swapMaster $target
  set end_after [endpoint_slack $end min]
  lassign [global_slacks] setup_after hold_ff_after hold_ss_after
  set new_latest [lindex [core_arrivals] end 0]
  set slew [max_slew [get_pins -of_objects [get_nets -of_objects [output_pins $inst_name]]]]
  set clock_cell [regexp {^(BUF|ICG|HB)} [$master getName]]
  set ok [expr {$end_after > $end_before && $new_latest <= $latest + 0.01 \
    && (!$clock_cell || $slew <= $clock_slew_limit) \
    && $setup_after >= min($setup_keep, $setup_before) \
    && $hold_ff_after >= min($hold_target, $hold_ff_before) \
    && $hold_ss_after >= min($hold_target, $hold_ss_before)}]
  if {!$ok} {
    puts [format "hold: %s to %s undone: endpoint %.2f (%.2f), latest %.2f (%.2f), setup ss %.2f (%.2f), hold ff %.2f (%.2f), hold ss %.2f (%.2f)" \
      $inst_name $next $end_after $end_before $new_latest $latest $setup_after $setup_before $hold_ff_after $hold_ff_before $hold_ss_after $hold_ss_before]
    $inst swapMaster $master
    return 0
  }
  incr swaps
  puts [format "hold: %s %s -> %s, endpoint %.2f ps" $inst_name [$master getName] [$target getName] $end_after]
  return 1
}

foreach corner {ff ss} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target -group_path_count 100 \
      -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set launch_cell [get_cells -of_objects [get_property $path_end startpoint]]
    set launch [get_full_name $launch_cell]
    set clock_pin ""
    foreach pin [get_pins -of_objects $launch_cell] {
      if {[string match */CLK [get_full_name $pin]]} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} continue
    set candidates {}
    set candidate [clock_driver $clock_pin]
    for {set level 0} {$level < 2 && $candidate ne ""} {incr level} {
      lappend candidates $candidate
      set input [clock_input $candidate]
      set candidate [expr {$input eq "" ? "" : [clock_driver $input]}]
    }
    lappend candidates $launch
    foreach candidate $candidates {
      while {[endpoint_slack $end min] < $hold_target && [launch_swap $candidate $end]} {}
    }
    puts [format "hold at %s from the launch side: %s %.2f ps" $corner $end [endpoint_slack $end min]]
  }
}

# setup: the failing endpoints at SS, each cell of the path made faster a step at a time
for {set round 0} {$round < 4} {incr round} {
  set paths [failing_paths max ss 0]
  if {[llength $paths] == 0} break
  set progress 0
  foreach item $paths {
    lassign $item end cells
    foreach cell $cells {
      if {[endpoint_slack $end max] >= 0} break
      incr progress [try_swap $cell faster]
    }
  }
  puts "setup at ss, round $round: [llength $paths] endpoints failing, $progress swaps"
  if {$progress == 0} break
}

puts "$swaps threshold-voltage swaps"
report_slack swapped
report_tns
write_outputs
file copy -force build/pinyon_sched/eco/routed.spef build/pinyon_sched/eco/eco.spef
