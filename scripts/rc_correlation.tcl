source flow/libraries.tcl

# setup at SS alone, as the sign-off times it
read_libraries SS
read_db $::env(RC_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/full_rate.sdc

set out $::env(RC_OUT)
file mkdir $out
set block [ord::get_db_block]
set worst_from {u_channel0.u_selector.closing_q\[6\]$_SDFF_PP0_/CLK}
set worst_to {u_channel0.u_selector.col_bank_q\[9\]$_DFF_P_/D}

proc dump_timing {out tag from to} {
  set stream [open $out/${tag}_delays.txt w]
  foreach net [get_nets *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      switch [sta::pin_direction $pin] {
        output { lappend drivers $pin }
        input { lappend loads $pin }
      }
    }
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    foreach load $loads {
      if {[catch {get_timing_edges -from $driver -to $load} edge] || $edge eq ""} continue
      puts $stream "[get_full_name $net] [get_full_name $load] [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]"
    }
  }
  close $stream

  set stream [open $out/${tag}_slacks.txt w]
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    puts $stream "[get_full_name [$path_end pin]] [format %.2f [expr {[$path_end slack] * 1e12}]]"
  }
  close $stream

  puts "== $tag"
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] -fields {fanout cap slew} -digits 1 > $out/${tag}_path.rpt
}

# extracted wires of the sign-off
if {[info exists ::env(RC_SPEF)]} {
  read_spef $::env(RC_SPEF)
  dump_timing $out extracted $worst_from $worst_to
  exit
}

# the stock estimate as the flow stages set it, the tree on M5 as in the clock tree stage
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(RC_WIRE_RC)]} {
  source $::env(RC_WIRE_RC)
}

# net kinds and routed lengths by layer
if {![info exists ::env(RC_WIRE_RC)]} {
  set stream [open $out/nets.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    puts $stream "[$net getName] [$net getSigType] [$net getITermCount]"
  }
  close $stream
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/detailed_lengths.txt
}

estimate_parasitics -placement -spef_file $out/placement.spef
dump_timing $out placement $worst_from $worst_to

# The routed wires are removed so that the global router sees the empty grid it saw in the route stage.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "removed the routed wires of $removed nets"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose
report_wire_length -net [get_nets *] -global_route -verbose -file $out/global_lengths.txt

estimate_parasitics -global_routing -spef_file $out/global_route.spef
dump_timing $out global_route $worst_from $worst_to
