Run 11: the DR-17 RTL, fitted wire figures and the trimmed clock tree
=====================================================================

Run 11 is the whole flow from synthesis on the RTL of 50551e2, with the flow
of run 10 and three changes from run 09's data. Synthesis to scan ran at
commit 50551e2 and bb1fc0f, the tree, global route and detailed route at
efe29fd. Every stage ran on 6 to 8 threads, detailed route on 14.

RTL change
----------

Review finding DR-17 is a functional fault of the frozen RTL: a core reset
alone at low rate sent PREA at full rate to a DRAM still set for low rate,
and a core reset inside a rate sequence forgot that the DRAM was in
self-refresh. The RTL was changed for it (50551e2), and the change was
reviewed as a change to the architecture: DR-21 (a PREA too soon after an
SRX across a reset) and DR-23 (a system reset taken by the ck_lo side alone)
were fixed in the same commit, DR-22 in the scan_shift constraints, DR-24 in
the specification, and DR-25 stays open (a mask in the test patterns).
The bench cases for it fail on the RTL before the change, with 3 to 14 errors
each, and pass on it. The selector's column pick, the path that bound run 09,
was read and left unchanged: closing_q drives 5 loads, and the 164 ps sits in
a BUFx2 of placement repair on the column-ready net, which takes about 33
loads from all four of its terms.

Synthesis gave 60,292 cells with 10,635 flip-flops, against 61,996 and
10,630 for the frozen RTL.

Flow changes
------------

- flow/wire_rc.tcl, fitted to run 09's extraction (runs/10_rc_correlation.rst),
  in every stage from global placement on. The setup margin of repair is 60
  ps on placement parasitics (the tree stage) and 50 ps on global-route
  parasitics, the 95th percentiles of the slack that each overstated on run
  09's worst 300 endpoints.
- The clock tree loses the builder's two delay buffers at the root and the
  single-load buffer under each clock gate (135 buffers), and its leaf
  clusters are 24 sinks over 50 um, against 30 over 60.

Results up to detailed route
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 10
     - run 11
   * - tree estimate, registers earliest / median / latest (ps)
     - 369.3 / 402.8 / 419.0
     - 342.9 / 365.4 / 393.8 (fitted clock wire figures)
   * - after the tree, setup / hold (ps)
     - +12.06 / +9.85
     - +56.10 / +9.82
   * - hold buffers at the tree
     - 2,679
     - 2,416
   * - global route, setup before repair (ps)
     - -48.21
     - +5.35
   * - after repair at global route, setup / hold (ps)
     - +11.16 / -0.29
     - +31.44 / +9.96
   * - hold buffers at global route
     - 2
     - 504
   * - global-route wire (um)
     - 881,475
     - 822,552
   * - global-route stage
     - 40 minutes
     - 28 minutes

With the fitted figures the global-route estimate no longer flatters the
placed design: setup before repair read +5.35 ps where run 10 read -48.21
with the platform's figures, and the repair reached +31.44 ps of its 50 ps
margin.

Detailed route
--------------

Detailed route ran on 14 threads and reached no violation after its
eleventh pass, in 1 hour 52 minutes with a peak of 30.6 GB (run 09: 3 hours
3 minutes). The late passes no longer sat on one or two threads for ten
minutes each:

.. code-block:: text

   pass   violations   elapsed
      0       42,149     18:46
      1       13,797     25:27
      2       12,794     20:48
      3        1,107     13:07
      4          176      5:29
      5           71      3:46
      6           29      5:58
      7           13      4:20
      8            5      2:07
      9-10         5      2:08
     11            0     10:16

The ECO stage passed the routed database through (ECO_REPAIR unset). Its own
extraction read setup +27.35 ps at SS and hold -1.88 ps at FF.

Sign-off
--------

The whole sign-off ran on the database of commit 77d83ce (flow as efe29fd,
records later), on 12 cores in 24 minutes, and ended SIGNOFF FAIL with 21
checks passing. power and parasitics failed only because their pending rows
from run 09 had nothing left to fail (removed); goals failed on the outline.

.. list-table::
   :header-rows: 1

   * - check
     - run 09
     - run 11
   * - setup, full_rate SS
     - -71.9 ps (122 endpoints)
     - met in every mode and corner
   * - hold
     - -8.5 ps FF; scan_shift -106 ps SS
     - -6.9 ps FF (112 input-port endpoints), -1.1 SS, -2.4 TT; scan_shift -3.3 ps FF
   * - parasitics
     - 32 nets without
     - pass
   * - power
     - stopped on bracket names
     - 101.6 mW at TT, 81.5 of it the SRAMs' stated power (estimate)
   * - static IR drop
     - not run
     - 3.08% VDD, 3.13% VSS at the east line SRAM u_channel0.g_line_ram[3]
   * - clock-pin slew at TT
     - 62.1 ps on 2 pins
     - 68.0 ps on u_clock_switch.u_enable_hi/CLK alone
   * - electrical
     - 1.59 ns on 239 test_mode pins
     - 0.343 ns against 0.32 on 8 pins
   * - routing, DRC, LVS, gatesim, equiv, rtl, crossings, mutants, coverage
     - pass
     - pass
   * - outline
     - 23,104.9 um2
     - 22,704 um2 (miss)

Own checks on the final database: ck_core insertion 358.2 ps in full_rate and
355.8 ps in low_rate at SS against 350, skew 76.2 ps against 80 (check_clock.tcl);
SLVT 10.8% of 65,523 cells.

Faults found
------------

- The outline: flow/floorplan.tcl still derives the die from the synthesized
  area at 53%, and the DR-17 RTL synthesized 1,700 cells smaller, so the die
  came out 127.602 x 177.930 um against the frozen 128.682 x 179.550 um. The
  floorplan must take the frozen figures.
- The switch's enable register u_enable_hi hangs on the ck_hi net ahead of
  the tree with 68.0 ps of slew at TT.
- Hold at the input ports misses by up to 6.9 ps at FF; the ECO repair has
  not finished a patch route.

Not run on run 11: the hand-off views, the rate switch with delays, the scan
shift simulation and the pictures other than the placement
(runs/11_placement.png).
