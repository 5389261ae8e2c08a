Run 12: the power grid over the SRAM field
==========================================

Run 11's sign-off read a static drop of 3.08% on VDD and 3.13% on VSS
(21.9 mV) at the east line SRAM u_channel0.g_line_ram[3], against 3%. Its
power analysis gives each SRAM 8.15 mW at TT, about 12 mA at 0.7 V, drawn
through an outline 8.36 um wide and 33.6 um tall.

Cause
-----

The SRAMs' supply pins are M4 stripes across the macro, joined by the macro
grid's M5 straps at 2.0 um. Above them the core grid has M6 at 5.4 um,
0.288 um wide (1.3 ohm a micron at 0.38 ohm a square), and M7 at 10.8 um, so
an SRAM has at most one VDD strap of M7 over it and sometimes none; its
current then runs sideways in M6. The M8 and M9 mesh was on a 21.6 um pitch,
which left the east column 9 to 15 um from the nearest VDD strap of M9, the
block's supply pins and the sign-off's sources.

Estimate
--------

scripts/ir_grid_estimate.tcl (make ir-estimate) loads the pdn stage's
database, gives each of the 10 SRAMs 8.15 mW, and runs analyze_power_grid
with every supply pin as a source. Standard cells are not yet placed there,
so the figures are the SRAMs' share of the drop only and sit below the
sign-off's, which has every cell's power and the M9 straps alone as sources.
Each variant below changed one line group of flow/pdn.tcl and ran on the run
12 floorplan (the frozen outline).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 11's grid
     - 1.82%
     - 1.91%
   * - M8 and M9 at 10.8 um
     - 1.38%
     - 1.25%
   * - M8 and M9 at 10.8 um, macro grid's M5 at 1.0 um
     - 1.16%
     - 1.04%
   * - M8 and M9 at 10.8 um, macro grid with M6 and M7 at 2.7 um
     - 0.68%
     - 0.63%
   * - M8 and M9 at 10.8 um, macro grid with M7 at 2.7 um (chosen)
     - 0.93%
     - 0.87%
   * - M7 of the core at 5.4 um (the rest as run 11)
     - 0.52% [*]_
     - 0.50% [*]_

.. [*] With each SRAM at 3 mW, in a first series whose run 11 grid read
   0.72% and 0.75%.

The chosen grid halves the SRAMs' share. M8 and M9 carry nothing but power,
so their pitch costs no routing. M7 straps over the SRAMs take about 40% of
M7 over the two columns and the queue SRAMs only, where signals cross the
columns on M6, which the macro grid leaves as the core grid has it. The
core's M7 at 5.4 um would have taken a quarter of M7 over the whole die, and
the macro grid's M6 at 2.7 um would have narrowed the M6 crossing that the
east pins need. After the change the worst SRAM in the estimate is the
channel 0 queue SRAM, at 0.93% and 0.87%.

The supply pins that the block hands over change with the grid: see
doc/integration.rst.
