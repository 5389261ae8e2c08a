Integration
===========

pinyon_sched is delivered as one flat hard block, and the chip carries 24
instances of it, one for each pair of channels of the 384-bit GDDR7
interface. Each instance takes requests and write lines from its
memory-slice neighbor on the west edge, drives the PHY from the east edge,
and has the AHB fabric port and the test pins on the north edge. Every
figure below names the run that gave it. Timing figures are estimates,
because the SRAM views are typical only.

Outline
-------

The die was fixed at RTL freeze, and the core inside it is sized from
synthesis (pinyon-sched plan, section RTL freeze). The core below is run 24's.
Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - lower left (um)
   * - die
     - 128.682
     - 179.550
     - 0, 0
   * - core
     - 124.362
     - 175.230
     - 2.16, 2.16

Signal pins
-----------

The block has 1,432 signal pins and none on the south edge. Each pin is a
rectangle 0.4 um deep at the die edge, as wide as the layer's minimum width
(0.024 um on M4 and M5, 0.032 um on M6 and M7). The pins of a group are
spaced evenly over its span in the order listed, and where a group has two
layers, successive pins alternate between them, starting with the first.
On the north edge the alternation runs across all groups, so scan_clk is on
M5 and scan_en on M7. Bus bits are in ascending order. The spans below are
the pin centres in the abstract of run 09 (y on the west and east edges, x
on the north edge); the abstracts of run 12, run 14 (release 1.0), run 16 (release 1.1) and run 17 (release 1.2) have every pin,
supply pins included, at the same places.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
     - layer
     - span (um)
   * - east
     - phy0_row_cmd, phy0_row_bank, phy0_row_addr, phy0_col_cmd,
       phy0_col_bank, phy0_col_addr, phy0_col_tag, phy0_wdata_valid,
       phy0_wdata
     - 328
     - M6
     - 0.14 to 88.66
   * - east
     - phy_rate_lo, ck_hi, ck_lo
     - 3
     - M6
     - 89.10, 89.74, 90.45
   * - east
     - phy1_wdata, phy1_wdata_valid, phy1_col_tag, phy1_col_addr,
       phy1_col_bank, phy1_col_cmd, phy1_row_addr, phy1_row_bank,
       phy1_row_cmd (command bits in descending order)
     - 328
     - M6
     - 90.90 to 179.41
   * - west
     - req0_data, req0_ready, req0_valid, wd0_data, wd0_ready, wd0_valid
     - 324
     - M4, M6
     - 0.16 to 88.66
   * - west
     - slice_rate_lo
     - 1
     - M4
     - 89.77
   * - west
     - req1_data, req1_ready, req1_valid, wd1_data, wd1_ready, wd1_valid
     - 324
     - M4, M6
     - 90.92 to 179.41
   * - north
     - scan_clk, scan_en, scan_in, scan_out
     - 34
     - M5, M7
     - 0.54 to 34.77
   * - north
     - test_mode, core_rst_n, hclk, hresetn
     - 4
     - M5, M7
     - 35.82 to 38.93
   * - north
     - haddr, hrdata, hready, hreadyout, hresp, hsel, hsize, htrans,
       hwdata, hwrite
     - 86
     - M5, M7
     - 39.95 to 128.14

East pins are on M6 alone because the east column of line SRAMs stands
flush with the core edge and blocks M1 to M4 there. The two channels meet at
mid-height (y = 89.775 um), with channel 0 to the south on both edges.

Supply pins
-----------

The block's own mesh on M8 and M9 forms its VDD and VSS pins. Straps come in
pairs, VSS and then VDD, 2.0 um apart centre to centre. The offset runs
from the core edge to the centre of the first VSS strap. The positions are
those of run 12's grid (flow/pdn.tcl), whose pitch is half of run 09's and
run 11's 21.6 um (runs/12_ir_grid.rst).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - gap in a pair (um)
     - pitch (um)
     - offset (um)
     - first pair, die coordinates (um)
     - extent (um)
     - straps per net
   * - M9
     - vertical
     - 1.6
     - 0.4
     - 10.8
     - 2.0
     - VSS x 2.28 to 3.88, VDD x 4.28 to 5.88
     - y 1.071 to 178.479
     - 12
   * - M8
     - horizontal
     - 1.6
     - 0.4
     - 10.8
     - 2.0
     - VSS y 2.28 to 3.88, VDD y 4.28 to 5.88
     - x 1.08 to 127.602
     - 17

The last M9 pair is VSS at x 121.08 to 122.68 and VDD at x 123.08 to
124.68. The M8 mesh has sixteen pairs on its pitch and one more pair at the
north edge of the core (VSS at y 175.08, VDD at y 177.08). Below the mesh
the block has M1 and M2 rails, straps on M5 to M7 and a grid of its own over
the SRAMs, with M5 and M7 straps, none of which is visible in the abstract.

Routing over the block
----------------------

The block routes signals on M2 to M7 and its clocks on M4 to M7, and the
abstract obstructs M1 to M7 over the whole outline. The parent must not
route on those layers over the block and reaches every signal pin from
outside the outline on the pin's own layer. M8 and M9 carry nothing but the
supply straps, which the abstract shows as pin shapes with no other
obstruction. The parent's own VDD and VSS straps may run over the block
where they lie on the block's straps of the same net. Parent signals may
cross on M8 and M9 in the 6.8 um gaps between pairs, at the layer's spacing
from the straps. Note that the block was timed with no wire above M7, so
coupling from such wires is not in its figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - period (ps)
     - relation
   * - ck_hi
     - east, M6
     - PHY PLL, 937.5 MHz
     - 1,066.667
     - same PLL as ck_lo, exclusive with it at the block's switch
   * - ck_lo
     - east, M6
     - PHY divider of the same PLL, 468.75 MHz
     - 2,133.333
     - as ck_hi
   * - hclk
     - north, M5
     - fabric, 400 MHz
     - 2,500
     - asynchronous to every other clock
   * - scan_clk
     - north, M5
     - tester, 100 MHz
     - 10,000
     - shift only

Both PHY clocks must run at the pins in both functional modes and while
core_rst_n is low, because the clock switch and the reset synchronizers use
both. The switch drives ck_core, which clocks every scheduler register and
every port register of the request, write-data and PHY interfaces. The
parent must therefore clock the neighbor's and the PHY's registers on these
interfaces with the clock that ck_core carries in the mode (ck_hi at full
rate, ck_lo at low rate).

In run 24, at SS on extracted wires, the latest ck_core register saw the
edge 345.6 ps after the ck_hi pin (342.5 ps after ck_lo in low_rate), within
the limit of 350 ps, and the skew was 76.0 ps, within the limit of 80 ps
(pinyon-sched plan, section Clock insertion budget).

Modes
-----

Each mode has its own constraint file. All three carry 5% early and late
derates on cells and nets, 10% on the SRAMs' delays and checks, and a hold
uncertainty of 8 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - setup uncertainty (ps)
   * - full_rate
     - ck_hi, ck_lo, hclk, and ck_core generated at u_clock_switch.u_or/Y
       with master ck_hi
     - u_clock_switch.u_enable_hi/QN at 1, u_clock_switch.u_enable_lo/QN at
       0, test_mode and scan_en at 0
     - 32 on ck_hi and ck_core, 64 on ck_lo, 75 on hclk
   * - low_rate
     - as full_rate, with ck_core mastered by ck_lo
     - u_clock_switch.u_enable_hi/QN at 0, u_clock_switch.u_enable_lo/QN at
       1, test_mode and scan_en at 0
     - 64 on ck_lo and ck_core, 32 on ck_hi, 75 on hclk
   * - scan_shift
     - scan_clk, scan_ck_core at u_clock_switch.u_test_mux.u_mux/Y,
       scan_hclk at u_hclk_test_mux.u_mux/Y, and ck_hi and ck_lo for the
       switch's own registers
     - test_mode, scan_en, core_rst_n and hresetn at 1
     - 300 on the scan clocks, 32 on ck_hi, 64 on ck_lo

The functional modes hold the switch's enable registers rather than its
select, because the select reaches the enables only through synchronizers.
The crossings inside the block (the switch, the hclk to ck_core handshakes
and the resets) are bounded by one period of the receiving clock with no
hold relation. A parent that times the block from its Liberty views needs
none of these exceptions.

Port budgets
------------

Each port delay is a fraction of the period of the port's clock, with a
minimum of 0, and low rate keeps the full-rate fractions.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - fraction
     - full_rate (ps)
     - low_rate (ps)
   * - requests and write lines
     - reqN_valid, reqN_data, wdN_valid, wdN_data in, reqN_ready, wdN_ready,
       slice_rate_lo out
     - ck_core
     - 0.403125
     - 430.0
     - 860.0
   * - PHY
     - phyN_*, phy_rate_lo out
     - ck_core
     - 0.45
     - 480.0
     - 960.0
   * - AHB
     - hsel, haddr, htrans, hwrite, hsize, hwdata, hready in, hreadyout,
       hresp, hrdata out
     - hclk
     - 0.5
     - 1,250
     - 1,250
   * - test pins in functional use
     - test_mode, scan_en, scan_clk, scan_in[14:0] in, scan_out[14:0] out
     - ck_core
     - 0.403125
     - 430.0
     - 860.0
   * - hclk scan chain in functional use
     - scan_in[15] in, scan_out[15] out
     - hclk
     - 0.5
     - 1,250
     - 1,250

In scan_shift every port has 0.4 of the scan_clk period (4,000 ps). The
ck_core group, which then includes core_rst_n and the PHY outputs, is timed
against scan_ck_core, and the AHB group with hclk and hresetn against
scan_hclk. In the functional modes the resets are asynchronous, and
core_rst_n is bounded at 1,066.667 ps and hresetn at 2,500 ps from the pin
to their synchronizers, with no hold relation.

The budgets do not start at the clock pin. Each port delay is referenced
(-reference_pin) to the clock pin of one register of the port's clock, the
register whose rising-edge latency lies nearest the mean latency of all that
clock's registers at every corner of the session. Each register's latency
is taken midway between its early and late arrival, and clock gates and the
SRAMs are not counted. The outside delay is therefore counted from the
moment that the edge reaches an average register of the block. To use the
budgets as they stand, the parent must give the neighbor's and the PHY's
registers the same clock arrival as the block's registers, which is the
arrival at the block's clock pin plus the mean below. Any difference comes
out of the budget in one direction and is added to it in the other. The
hand-off Liberty views are written with propagated clocks and have their
arcs on the clock pins, so a parent timed with them sees the block's
insertion directly.

.. list-table::
   :header-rows: 1

   * - tree
     - mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - source
   * - ck_core
     - full_rate
     - 291.1
     - 224.5
     - 190.6
     - run 24 sign-off, clock check
   * - ck_core
     - low_rate
     - 289.0
     - 223.3
     - 189.7
     - run 24 sign-off, clock check
   * - hclk
     - full_rate, low_rate
     - 117.8
     - 90.3
     - 76.0
     - run 24 sign-off, clock check
   * - scan_ck_core (ck_core tree)
     - scan_shift
     - 341.6
     - 257.3
     - 213.6
     - run 24 sign-off, clock check
   * - scan_hclk (hclk tree)
     - scan_shift
     - 229.3
     - 165.2
     - 132.3
     - run 24 sign-off, clock check

The mean arrivals are counted from the clock pin (ck_hi or ck_lo for
ck_core, scan_clk for the two scan trees). In run 24 the 1,421 ck_core
port registers lay within 51.7 ps of the mean at SS (limit 53.3 ps at full
rate; the farthest is a late one, channel 1's request-queue register
queue_write_data[4]) and the 370 hclk port registers within 6.0 ps (limit
125 ps).

Power and IR drop
-----------------

The block's share of the static IR drop is 3% per rail, from its M8 and M9
pins to the cells. The parent's drop from the chip supply to those pins
adds to it, so the parent's grid must keep to the chip's budget less the
block's 3%. The block's analysis takes each SRAM at 3 mW at full rate,
which rests on the typical-only views and is an estimate.

Power is the sign-off's power run at TT with the activity of the
testbench's sustained workload, in full_rate; the sign-off runs no power
analysis at low rate. Static IR drop is the sign-off's, with every cell's
power from that run and the block's M9 straps as the sources.

.. list-table::
   :header-rows: 1

   * - figure (run 24 sign-off)
     - full rate
     - low rate
   * - total power, TT, bench activity
     - 99.3 mW
     - not measured
   * - SRAMs' share (their views' stated power)
     - 81.5 mW
     - not measured
   * - clock network
     - 6.8 mW
     - not measured
   * - leakage
     - 1.5 mW
     - not measured
   * - static IR drop, VDD
     - 1.05% (7.4 mV)
     -
   * - static IR drop, VSS
     - 0.94% (6.6 mV)
     -

All of these rest on the SRAMs' typical-only views and are estimates.

Resets
------

Both resets are asynchronous and active low at the pin, and each is
synchronized in every domain that it clears, so its clocks must run while
it is held (Interface, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run
   * - core_rst_n
     - 16 cycles of ck_lo (34.2 ns)
     - ck_hi, ck_lo
   * - hresetn
     - 8 cycles of hclk (20 ns)
     - hclk
   * - system reset (hresetn low during a core reset)
     - core_rst_n low for 16 cycles of ck_lo (34.2 ns) after hresetn falls
     - ck_hi, ck_lo, hclk

The chip's reset sequence must follow these rules:

- Power-up and a reset of the whole chip must be system resets, with the
  PHY and the DRAM reset at the same time. Only a system reset returns
  ck_core to ck_hi, sets phy_rate_lo and slice_rate_lo to 0 and clears the
  self-refresh state of both channels.
- An hresetn that overlaps a core reset is permitted only where the PHY and
  the DRAM are reset with it, because the block then leaves self-refresh
  state without issuing SRX (review finding DR-24).
- An hresetn that falls later in a core reset than the table allows is not
  permitted, because the clock switch and the ck_core side could take it
  differently.
- The neighbor's request and line senders must share core_rst_n, so that
  both streams restart together and the first line after the reset belongs
  to the first write after it.
- AHB masters drive htrans IDLE while hresetn is low.

core_rst_n alone keeps the rate and discards the queued requests and lines.
hresetn alone resets the AHB registers and leaves traffic running. After a
core reset the ports stay not-ready until the timing set has been loaded,
which needs hclk running, and until tRP after the PREAs of both
channels.

Rate switch
-----------

Software changes the rate as follows (Interface, section Rate sequence):

#. Write the timing set of the target rate (set 0 at 0x000 for full rate,
   set 1 at 0x020 for low rate) if its values are to change.
#. Write CTRL (0x040) with rate_req (bit 0) and go (bit 8) set. A go written
   while busy gets an ERROR response.
#. Poll STATUS (0x044) until busy (bit 1) is 0, then read the actual rate
   in bit 0.

The block lowers reqN_ready and wdN_ready, puts both channels into
self-refresh, changes phy_rate_lo and slice_rate_lo, switches ck_core at
least 8 cycles later, loads the new set, issues SRX and raises the ready
signals again. The PHY must follow phy_rate_lo, and the neighbor must follow
slice_rate_lo and switch its own clock while the ready signals are low.
ck_hi, ck_lo and hclk must all run throughout the sequence. A go with
rate_req equal to the present rate loads new timing values without a clock
change.

Scan
----

The clock switch's own registers, clocked by ck_hi and ck_lo, are on no
chain. Every other register is on one of 16 chains, and no chain mixes
ck_core and hclk registers. Chain k runs from scan_in[k] to scan_out[k].
Every stage inverts, because the scan flip-flop (SDFH) has only QN. In run
09 the chains held 10,610 of the 10,632 registers, and the other 22 are in
the clock switch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock tree
     - registers per chain
   * - 0, 5, 10
     - ck_core
     - 658
   * - 1 to 4, 6 to 9, 11 to 14
     - ck_core
     - 659
   * - 15
     - hclk
     - 728

The longest chain sets the shift at 728 cycles of scan_clk, 7.28 us per
load at the 10 ns period.

During shift, test_mode and scan_en are held at 1 and both resets
(core_rst_n and hresetn) at 1, from before the first scan_clk edge until
after the last. Test mode bypasses the reset synchronizers, so a reset
asserted during shift would clear registers directly and corrupt the
chains. test_mode passes scan_clk to the ck_core and hclk trees, which are
not balanced against each other in test. In functional use test_mode and
scan_en must be 0.

In capture, the first stage of u_system_reset_sync loads system_reset_hi, a
ck_hi register on no chain, so test patterns must mask that stage (review
finding DR-25). No patterns have been generated.

SRAM views and estimates
------------------------

The request queues (two fakeregfile_64x64, 8.36 x 28.0 um) and the write
lines (eight fakeregfile_128x64, 8.36 x 33.6 um) have Liberty views at the
typical corner only. The constraints derate their delays and checks by 10%
in every mode and at every corner. Every timing figure on this page rests
on those views and is an estimate, and so are the hand-off Liberty views at
every corner and the power of the macros.

Hand-off views
--------------

make handoff writes the views from the final database into
build/pinyon_sched/views/. Modes are full_rate, low_rate and scan_shift, and
corners are SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - pinyon_sched.gds
   * - abstract, with obstructions on M1 to M7 only
     - pinyon_sched.lef
   * - timing model, one per mode and corner
     - pinyon_sched_<mode>_<corner>.lib
   * - netlist
     - pinyon_sched.v
   * - netlist with taps, fill, decaps and supplies
     - pinyon_sched_physical.v
   * - parasitics, one per corner
     - pinyon_sched_<corner>.spef
   * - constraints, one per mode
     - <mode>.sdc
   * - full_rate view against the block's flat timing, one per corner
     - compare_full_rate_<corner>.rpt

The kit has one set of extraction rules, so the SPEF files of the three
corners hold the same extraction. The views of run 24 were built by
`make handoff` from its final database, each Liberty file in a session with
one corner loaded. Against the block's flat timing in full_rate without
derates (build/pinyon_sched/views/compare_full_rate_<corner>.rpt of run 24),
inputs lie within 3.5 ps, and the latest clock-to-output is 2.0 to 25.1 ps
later in the views than flat at SS (2.0 ps on phy0_row_cmd, 23.7 to 25.1 ps
on the other outputs), 3.9 to 18.3 ps at TT and 4.1 to 14.1 ps at FF; run
23's comparison gave 3.4 ps and 20.7 to 25.0 ps at SS, release 1.2's (run
17) 4.3 ps and 21.6 to 25.9 ps, release 1.1's is in runs/16_far_groups.rst,
release 1.0's in runs/13_release.rst and run 12's in runs/12_views.rst.
