# Smallest case of the tool: row on OpenROAD setup repair (README, Open items): repair_timing with its VT swap
# move on the routed database, SS views alone, no parasitics. It ends in signal 11 in
# rsz::RepairSetup::setupMoveSequence before the first iteration; run 12 tried it again on run 11's database
# (runs/12_closure.rst), on run 12's during run 13, on run 14's during run 15, on run 17's and on run 18's (exit 139 each time). Run from the checkout: openroad -exit -no_init -threads 2 tests/tool/vt_swap_crash.tcl
source flow/libraries.tcl
read_libraries SS
read_db [expr {[info exists ::env(CASE_DB)] ? $::env(CASE_DB) : "build/pinyon_sched/eco/eco.odb"}]
set ::clock_tree_built 1
read_sdc constraints/full_rate.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
report_worst_slack -max
repair_timing -setup -setup_margin 80 -verbose
report_worst_slack -max
puts VTSWAP-RETRY-FINISHED
