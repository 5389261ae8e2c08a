# Static drop of the power grid under the SRAMs' current alone, on a database with the grid and the macros
# placed (the pdn stage's output). It is the flow's estimate for sizing the grid over the SRAM field, read before
# placement; sign-off's IR check on the routed block, with every cell's power, is the measurement.
#
#   GRID_DB   database to read (default build/pinyon_sched/pdn.odb)
#   SRAM_MW   power of each SRAM in mW (default 8.15, run 11's sign-off power analysis at TT)
#
# Every supply pin of the block (the M8 and M9 straps) is a source. Layer and via resistances are the ones
# below, since the platform gives M8 and M9 none (PSM-0021). Prints the worst drop of VDD and VSS in percent
# of 0.7 V, and exits non-zero when either analysis gives no figure.

set db_file [expr {[info exists ::env(GRID_DB)] ? $::env(GRID_DB) : "build/pinyon_sched/pdn.odb"}]
set sram_mw [expr {[info exists ::env(SRAM_MW)] ? $::env(SRAM_MW) : 8.15}]
if {![file exists $db_file]} {
  puts "ir_grid_estimate: no database $db_file"
  exit 1
}
read_db $db_file
source flow/libraries.tcl
read_libraries TT

# ohm per square and per cut
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$sram_mw / 1000.0}]
    incr srams
  }
}
if {$srams != 10} {
  puts "ir_grid_estimate: expected 10 SRAMs, found $srams"
  exit 1
}

set folder [file dirname $db_file]
set status 0
foreach net {VDD VSS} {
  set csv $folder/ir_estimate_$net.csv
  file delete -force $csv
  analyze_power_grid -net $net -voltage_file $csv
  set worst ""
  set where ""
  set input [open $csv]
  gets $input
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $input
  if {$worst eq ""} {
    puts "ir_grid_estimate: no voltages for $net"
    set status 1
    continue
  }
  puts [format "%s: worst drop %.2f mV (%.2f%%) at %s, %d SRAMs at %.2f mW" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / 0.7}] $where $srams $sram_mw]
}
exit $status
