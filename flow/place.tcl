read_db build/pinyon_sched/global_place.odb
source flow/libraries.tcl
read_libraries SS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/wire_rc.tcl
read_sdc constraints/full_rate.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# supplies of the cells added here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

pad_dense_cells
detailed_placement
check_placement -verbose

write_db build/pinyon_sched/place.odb
