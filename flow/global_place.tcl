read_db build/pinyon_sched/pdn.odb
source flow/libraries.tcl
read_libraries SS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/wire_rc.tcl
read_sdc constraints/full_rate.sdc

# signals stay on M2 to M7, since M8 and M9 carry the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the same cells are barred as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# every port gets its own buffer
buffer_ports -inputs -outputs

# target density: the utilization of the area left free by the macros and their halos, plus 10 points
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set halo [expr {1.08 * [$block getDbUnitsPerMicron]}]
    set free_area [expr {$free_area - ([$master getWidth] + 2 * $halo) * ([$master getHeight] + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.9, $cell_area / $free_area + 0.10)}]
puts [format "placement density %.3f" $density]

pad_dense_cells
global_placement -timing_driven -routability_driven -density $density

# supplies of the cells added here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/pinyon_sched/global_place.odb
