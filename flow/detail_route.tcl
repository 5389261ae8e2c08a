read_db build/pinyon_sched/route/global.odb
source flow/libraries.tcl
read_libraries SS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/full_rate.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# the router takes its layers from set_routing_layers, as global routing did
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# scan_en: every mode holds it by case analysis, so no repair so far saw its load, and global routing of run 08
# found 10,611 SE pins on the one port buffer (GRT-0281). Lifted here, Liberty's slew and capacitance limits
# give it a buffer tree. The functional and shift paths do not pass through it in any mode.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
estimate_parasitics -placement
repair_design -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
pad_dense_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file build/pinyon_sched/route/congestion_final.rpt
set fanout 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $fanout} {
    set fanout $loads
    set widest [$net getName]
  }
}
puts "largest fanout after repair: $fanout on $widest"
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Detailed route, stopped after 16 passes. In run 09 the faults left after the eighth pass sat in one spot of
# multi-input gates and clock buffers, where each pass took about ten minutes on one or two threads; what is
# left after the last pass stands in the router's report and in the sign-off's DRC.
proc violations {report} {
  if {![file exists $report]} { return -1 }
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $stream
  return $count
}
set report build/pinyon_sched/route/drc.rpt
file delete -force $report
detailed_route -output_drc $report -drc_report_iter_step 4 -droute_end_iter 16 -verbose 1
puts "violations after detailed route: [violations $report]"
check_antennas

# Fill cells only: decaps placed around finished wires can break spacing to them. Each threshold voltage has its
# own implant, and the placer fills each gap with the fill cell of its neighbours (DPL-0050 with LVT alone).
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
report_design_area

file mkdir build/pinyon_sched/final
write_db build/pinyon_sched/final/final.odb
write_def build/pinyon_sched/final/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/pinyon_sched/final/final.v
