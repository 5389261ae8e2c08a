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

set ::clock_tree_built 1
read_sdc constraints/full_rate.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_opt_config -disable_buffer_pruning true
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# extract_parasitics drops the router's patch wires from the database in memory (run 09: 15,636 M2 minimum-area
# faults in the sign-off's routing check on a database written after it), so every write comes before it
proc write_outputs {} {
  file mkdir build/pinyon_sched/eco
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
if {![info exists ::env(ECO_REPAIR)]} {
  write_outputs
}

# parasitics of the routed wires, the one set that ASAP7 has, at both corners
file mkdir build/pinyon_sched/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/pinyon_sched/eco/routed.spef
read_spef -corner ss build/pinyon_sched/eco/routed.spef
read_spef -corner ff build/pinyon_sched/eco/routed.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# A routed database that meets both checks at both corners passes through unchanged. The repair below is off
# unless ECO_REPAIR is set: in run 09 its sizing took setup from -71.9 to -4.5 ps and hold repair added 21
# buffers, but the detailed route of the 539 touched nets counted 2.6 million violations in its first pass,
# reached 39 GB and stopped with signal 11, since the incremental global router after read_db holds no routes
# for the nets that it did not reroute. Until that is solved, the routed database passes through with its
# misses, which the sign-off lists.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: setup %.2f ps, hold %.2f ps" $setup_slack $hold_slack]
set block [ord::get_db_block]
if {[info exists ::env(ECO_REPAIR)] && ($setup_slack < 0 || $hold_slack < 0)} {
  # what the repair may touch, to find the nets to route again
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  # Sizing and pin swaps only: on the routed database the incremental global router holds no routes for the
  # nets it has not rerouted, and buffering stopped with RSZ-0074 (no tree from global routes) in run 09.
  # The last-gasp phase swaps threshold voltages whatever the sequence, and crashed there as in the route
  # stage (signal 11 in VTSwapSpeedMove::isSwappable), so it is left out with the VT swaps.
  repair_timing -setup -setup_margin 5 -sequence "sizeup,swap" -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp \
    -verbose
  repair_timing -hold -hold_margin 5 -verbose
  detailed_placement

  # Wires of every net on a new, moved or resized cell are destroyed, so that the incremental routers redo them.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "[dict size $touched] nets to route again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file build/pinyon_sched/eco/congestion.rpt
  # capped as in the detailed-route stage: the passes also take up the faults that the route left, which in run 09
  # sat in one spot that each pass worked on for about ten minutes
  detailed_route -output_drc build/pinyon_sched/eco/drc.rpt -drc_report_iter_step 4 -droute_end_iter 6 -verbose 1
  check_antennas

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
} else {
  puts "routed database passed through"
}
if {[info exists ::env(ECO_REPAIR)]} {
  write_outputs
}

# timing on the patched wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/pinyon_sched/eco/eco.spef
read_spef -corner ss build/pinyon_sched/eco/eco.spef
read_spef -corner ff build/pinyon_sched/eco/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
