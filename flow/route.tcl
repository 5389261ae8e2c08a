read_db build/pinyon_sched/cts/cts.odb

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
source flow/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
source flow/libraries.tcl
pad_dense_cells

# Global route, signals on M2 to M7 and the tree from M4. With the tree held to M6 and M7 (run 15's first global
# route), the router was still removing overflow after 115 extra iterations and dropped the tree's spacing rule
# on window gate nets, so the tree stays on M4 to M7 (runs/15_clock_layers.rst).
file mkdir build/pinyon_sched/route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file build/pinyon_sched/route/congestion.rpt -verbose
estimate_parasitics -global_routing
# The constraints again on global-route wires: the port budgets' reference register is picked when they are read
# (runs/12_closure.rst). The wires are estimated again for the ports' loads.
read_sdc constraints/full_rate.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global route parasitics. With the wire figures of runs/10_rc_correlation.rst, the 95th percentile of
# the slack that these parasitics overstate on run 09's worst 300 endpoints is 50 ps, hence the margin.
# Slew and capacitance with margin: run 11 met Liberty's 320 ps here and read up to 343 ps at SS on extracted
# wires, on the net of one window clock gate's enable.
repair_design -slew_margin 15 -cap_margin 10
# The VT swap move crashes this OpenROAD in RepairSetup::setupMoveSequence on the database after the tree
# (signal 11 before the first iteration, also with placement parasitics), so it is left out here.
repair_timing -setup -setup_margin 50 -skip_vt_swap -verbose
# The hold buffers are barred with the other *xp* cells. Freed here, each does the work of two or three
# BUFx2, which took about two buffers a failing endpoint without them (run 07).
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# buffer pruning would drop them again as slow
set_opt_config -disable_buffer_pruning true
# Run 11 met hold here with a margin of 10 ps and missed it by 6.9 ps at FF on extracted wires (-1.88 ps on the
# ECO stage's own extraction). A margin of 25 ps (run 12's first global route) put hold buffers of up to 116 ps on
# input-port branches that also feed the window's match compare, whose setup then read -13.95 ps on a fresh global
# route and -83.56 ps after the incremental one: the same endpoints bind for setup at SS and hold at FF. The
# margin is 15 ps here, and the ECO stage takes the rest on extracted wires.
repair_timing -hold -hold_margin 15 -verbose
# setup again on the paths that the hold buffers lengthened, without removing buffers, which would undo them
repair_timing -setup -setup_margin 30 -skip_vt_swap -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pinyon_sched/route/congestion_repaired.rpt

# ASAP7 has no antenna rules, so this finds nothing unless the kit gains them
repair_antennas -iterations 5
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_guides build/pinyon_sched/route/route.guide
write_db build/pinyon_sched/route/global.odb
