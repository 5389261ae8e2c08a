read_db build/pinyon_sched/tapcell.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the M8 and M9 mesh, whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
# M8 and M9 at 10.8 um: at 21.6 um the east SRAM column lay 9 to 15 um from the nearest VDD strap of M9, the
# block's supply pins, and run 11 read 3.08% of static drop there against 3%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, and M7 straps over each SRAM. Each SRAM draws about 12 mA
# (8.15 mW at 0.7 V in run 11's power analysis) through an 8.36 um wide outline, under which the core's M7 pitch
# of 10.8 um leaves at most one VDD strap and sometimes none, so the current ran sideways in M6 (1.3 ohm/um at
# 0.288 um). With the SRAMs' current alone on the placed grid (analyze_power_grid, every supply pin a source),
# the worst drop was 1.82% VDD and 1.91% VSS with run 11's grid, 1.38/1.25% with M8 and M9 at 10.8 um, and
# 0.93/0.87% with M7 at 2.7 um over the SRAMs as well (runs/12_ir_grid.rst).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078

pdngen

write_db build/pinyon_sched/pdn.odb
