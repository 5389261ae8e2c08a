set corner $::env(SDF_CORNER)
if {$corner ni {SS FF}} {
  puts "write_sdf: SDF_CORNER must be SS or FF, not '$corner'"
  exit 1
}
foreach name {SDF_DB SDF_SPEF} {
  if {![file exists $::env($name)]} {
    puts "write_sdf: $name $::env($name) not found"
    exit 1
  }
}

source flow/libraries.tcl
read_libraries $corner
read_db $::env(SDF_DB)

# the SPEF escapes the dots of flattened names and uses / between levels
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SDF_SPEF)] 1]
read_spef $::env(SDF_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/full_rate.sdc
set_propagated_clock [all_clocks]

# Mean clock arrivals, at which the testbench drives and samples the ports as the constraints assume,
# and the ck_core register that the tree reaches last.
set clocks [open [file rootname $::env(SDF_OUT)].clocks w]
foreach {clock key} {ck_core core_phase_ns hclk ahb_phase_ns} {
  set sum 0.0
  set count 0
  set latest 0.0
  set latest_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    puts "write_sdf: no $clock registers with an arrival"
    exit 1
  }
  puts [format "%s: %d registers, mean clock arrival %.1f ps, latest %.1f ps at %s" $clock $count \
    [expr {$sum / $count}] $latest $latest_pin]
  puts $clocks [format "%s %.4f" $key [expr {$sum / $count / 1000.0}]]
  if {$clock eq "ck_core"} {
    puts $clocks "far_register $latest_pin"
  }
}
close $clocks

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "wrote $::env(SDF_OUT)"
