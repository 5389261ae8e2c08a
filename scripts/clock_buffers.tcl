read_db $::env(BUFFERS_DB)
set out [open $::env(BUFFERS_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set y [$inst findITerm Y]
  if {[$y getNet] eq "NULL" || [[$y getNet] getSigType] ne "CLOCK"} continue
  puts $out [$inst getName]
  incr count
}
close $out
if {$count == 0} {
  puts "clock_buffers: no buffer drives a clock net in $::env(BUFFERS_DB)"
  exit 1
}
puts "clock_buffers: $count buffers"
