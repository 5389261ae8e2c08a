set mode $::env(MODE)
read_db build/pinyon_sched/place.odb
source flow/libraries.tcl
read_libraries SS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/wire_rc.tcl
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

puts "placed timing at SS, $mode"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
check_setup -verbose

# area and cells by threshold voltage
report_design_area
set block [ord::get_db_block]
array set count {L 0 R 0 SL 0}
array set area {L 0.0 R 0.0 SL 0.0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr count($vt)
  set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
foreach vt {L R SL} {
  puts [format "%-4s %7d cells %6.1f%% %9.1f um2" ${vt}VT $count($vt) [expr {100.0 * $count($vt) / $cells}] $area($vt)]
}
puts "logic cells $cells, taps left out"
if {$count(SL) > 0.25 * $cells} {
  puts "SLVT is over a quarter of the cells"
}
