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
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $rules"
puts $script "write_spef build/pinyon_sched/eco/routed.spef"
close $script
exec openroad -exit -no_init -threads 1 -log build/pinyon_sched/logs/eco_extract.log build/pinyon_sched/eco/extract.tcl \
  >@ stdout 2>@ stderr
read_spef -corner ss build/pinyon_sched/eco/routed.spef
read_spef -corner ff build/pinyon_sched/eco/routed.spef
report_slack routed
report_tns

# The repair below is off unless ECO_REPAIR is set, and the routed database passes through with its misses. The
# sizing and hold repair run on the routed database, but the detailed router works over the whole die in its
# first pass even with 500 nets to route, and no round has been finished on this design: on 4 threads the first
# tenth of that pass took 9 minutes and 15 GB.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {![info exists ::env(ECO_REPAIR)] || ($setup_slack >= 0 && $hold_slack >= 0)} {
  puts "routed database passed through"
  write_outputs
  file copy -force build/pinyon_sched/eco/routed.spef build/pinyon_sched/eco/eco.spef
  exit
}

# cells and nets before the repair
set block [ord::get_db_block]
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets [$net getName] [net_pins $net]
}

# The global router counts a net with wires as routed, so a full run routes nothing here. It sets the router up
# from the routed database, and the one round tried ran it ahead of the incremental run.
global_route
global_route -start_incremental

# Sizing and pin swaps only. The global router holds no route for a net with wires, so buffering stops with
# RSZ-0074 (no tree from global routes), and so did a sequence of buffer removal, sizing, pin swaps and cloning.
# The VT swap moves crash this OpenROAD (signal 11 in RepairSetup::setupMoveSequence on the routed database).
repair_timing -setup -setup_margin 5 -sequence sizeup,swap -skip_vt_swap -skip_crit_vt_swap -verbose

# hold buffers freed as in the route stage
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -verbose

# legalize new and resized cells only
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires come off every net whose pins changed, moved or were resized. The detailed router leaves nets with wires
# alone in its first three passes, so it routes exactly those.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed cells new or resized, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file build/pinyon_sched/eco/congestion.rpt

detailed_route -output_drc build/pinyon_sched/eco/drc.rpt -drc_report_iter_step 4 -droute_end_iter 6 -verbose 1
check_antennas

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
write_outputs

# patched wires, extracted after every write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef build/pinyon_sched/eco/eco.spef
read_spef -corner ss build/pinyon_sched/eco/eco.spef
read_spef -corner ff build/pinyon_sched/eco/eco.spef
report_slack repaired
report_tns
