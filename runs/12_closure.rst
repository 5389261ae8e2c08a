Run 12: the frozen outline, the grid over the SRAMs and the margins of run 11
=============================================================================

Run 12 is the flow from the floorplan on, on the synthesis of run 11 (RTL
50551e2, the same netlist, reused from run 11's build), with the fixes that run
11's sign-off asked for. Floorplan to the tree ran at 0964cae, global and
detailed route at cdaebe2, the ECO stage at 69763e2. Placement, the tree and
global route ran on 8 threads, detailed route on 14.

Changes from run 11
-------------------

- Outline: flow/floorplan.tcl takes the frozen die (128.682 x 179.550 um) and
  core (126.522 x 177.390 um) instead of deriving them from the synthesized
  area. The cells fill 52.0% of the core (floorplan log).
- Power grid: M8 and M9 at 10.8 um and M7 straps at 2.7 um over each SRAM
  (runs/12_ir_grid.rst).
- The switch's enable registers u_enable_hi and u_enable_lo take their clock
  from the net of their gate, the first buffer after the pin, instead of the
  tree of the switch's other registers, whose leaves reach the north edge
  (run 11: 68.0 ps of slew at TT on u_enable_hi/CLK).
- repair_design at global route with 15% slew and 10% capacitance margin
  (run 11: 0.343 ns against 0.32 on 8 pins on extracted wires).
- Hold margin 20 ps at the tree and 15 ps at global route, with a second setup
  pass after the hold repair that removes no buffer.
- The ECO stage (see below).

Global route, first attempt
---------------------------

The first global route (0964cae) had a hold margin of 25 ps. Setup before
repair read -34.34 ps; the hold repair then found 3,141 endpoints and put in
851 buffers, and setup ended at -83.56 ps after the incremental route
(-13.95 ps on a fresh global route with SS alone). The worst path runs from
req1_data[41] to u_channel1.u_window.match[23], through a 116 ps HB4 hold
buffer on a branch that feeds both the window's match compare and a port
register: the same endpoints bind for setup at SS and for hold at FF. The
stage was run again with a margin of 15 ps and a setup pass after the hold
repair (cdaebe2), and detailed route started from that.

.. list-table::
   :header-rows: 1

   * - stage
     - run 11
     - run 12
   * - tree, setup / hold after repair (ps)
     - +56.10 / +9.82
     - +4.97 / +15.21
   * - hold buffers at the tree
     - 2,416
     - 1,192
   * - global route, setup / hold before repair (ps)
     - +5.35 / -16.93
     - -34.34 / -19.48
   * - after repair at global route, setup / hold (ps)
     - +31.44 / +9.96
     - +49.81 / +10.70
   * - hold buffers at global route
     - 504
     - 164
   * - global-route wire (um)
     - 822,552
     - 838,540
   * - global-route stage
     - 28 minutes
     - 10 minutes (second attempt)

At the tree, setup repair reached +60.28 ps and the hold repair of 1,192
buffers at a 20 ps margin took it to +4.97.

Port budgets and the order of reading
-------------------------------------

The constraints take each port's budget from the register whose clock arrives
at the mean (the sign-off's helper, as 'signoff help timing' gives it), and
that register is picked when the constraints are read. Sign-off reads them
after its parasitics. The flow's stages and the ECO stage of run 11 read them
before, so they picked another register, whose early arrival at FF was 19.5 ps
later. On run 11's database, in one session with FF alone:

.. code-block:: text

   constraints before the SPEF:  wd0_data[90] -> line_write_data[90]  hold +12.54 ps
   constraints after the SPEF:   the same path                          hold  -6.93 ps
   sign-off                                                             hold  -6.9 ps

This, and not the wire estimate, is why run 11 met hold at global route and
missed it at the input ports in sign-off. The ECO stage now reads the
constraints after the parasitics (69763e2). The placement, tree and route
stages still read them before their estimates; run 12 was not rerun for it.

ECO stage
---------

The routed database is extracted in a session of its own, with the
platform's cut resistances, and timed at SS and FF with the constraints read
after the SPEF. Hold and setup misses are then taken by one-step
threshold-voltage swaps (SL, L and R share one layout), each kept only where
every path through the cell keeps its setup and hold slack and the cell's slew
stays under 288 ps; no wire changes, so the extraction stays valid. On run
11's database this read FF hold -6.43 ps and SS -0.74 ps (sign-off: -6.9 and
-1.1), and 136 swaps took them to -3.99 and +10.43 ps with setup unchanged at
+27.35 ps. The input-port paths have one swappable cell each (the port buffer;
their hold buffers are already R), which limits the stage to a few ps there.

A patch route after buffering was tried on run 11's database first. With the
guides of every untouched net cleared, the router took only the 64 changed
nets into track assignment, but its first pass still covered the whole die
(26 minutes, 27 GB on 6 threads) and left 662 faults, 604 of them M1 and M2
spacing among the existing wires; the second pass had reached 636 when the
trial's 50-minute limit ended it. A run without the guides cleared had put all
of the design's wires into track assignment. The patch route was taken out of
the stage.

The VT swap move of repair_timing still crashes the installed OpenROAD
(signal 11 in rsz::RepairSetup::setupMoveSequence), on run 11's routed
database with SS alone and no parasitics: tests/tool/vt_swap_crash.tcl.

Detailed route
--------------

Detailed route ran on 14 threads and reached no violation after its
fourteenth pass, in 2 hours 4 minutes with a peak of 32.0 GB (run 11: 1 hour
52 minutes, 11 passes). Passes 0 and 1 left 40,948 and 13,090 violations,
then 1,034, 214, 120, 52, 14, 12 and 7.

The ECO stage (69763e2) read, with the constraints after the SPEF: setup
+21.81 ps at SS, hold +6.75 ps at FF and +29.96 ps at SS. With nothing
failing it passed the routed database through unchanged.

Sign-off
--------

The whole sign-off ran on the database of 69763e2 on 12 cores in about 22
minutes and ended SIGNOFF FAIL with 23 checks passing. ir, slack,
electrical and goals failed only because their pending rows from run 11 had
nothing left to fail; the rows are removed, and those checks pass. clocks
stays open on one clock pin.

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 12
   * - setup, full_rate SS
     - +27.35 ps
     - +21.81 ps (u_rcd.done to u_selector.col_bank_q[4])
   * - hold, worst of every mode
     - -6.9 ps FF (112 input-port endpoints)
     - +6.75 ps FF, +29.97 SS, +20.99 TT
   * - scan_shift
     - hold -3.3 ps at FF
     - setup +206.8 ps, hold +6.75 ps (FF)
   * - outline
     - 127.602 x 177.930 um (miss)
     - 128.682 x 179.550 um, 23,104.9 um2
   * - static IR drop
     - 3.08% VDD, 3.13% VSS
     - 1.50% VDD, 1.44% VSS (10.5 mV), at the clock buffers of two line SRAMs
   * - electrical
     - 0.343 ns on 8 pins
     - worst slew 0.3106 ns against 0.32 (SS)
   * - clock-pin slew at TT
     - 68.0 ps on u_enable_hi/CLK
     - 85.15 ps on u_channel0.u_window.g_entry[10].entry_bank[0]/CLK alone
   * - port skew, ck_core SS
     - pass
     - 51.3 ps against 53.3 (queue_write_data[33] at 367.4 ps, mean 316.1)
   * - power (TT, bench activity)
     - 101.6 mW
     - 101.8 mW (estimate: SRAM views typical only)
   * - placed cells, utilization
     - 65,523
     - 70,185, 58.8% of the core
   * - routing, DRC, LVS, gatesim, equiv, rtl, crossings, mutants, coverage
     - pass
     - pass

The register that misses the clock-pin limit stands at (47.6, 25.1) um, 48 um
from its leaf buffer clkbuf_2_3__f_u_channel0.u_window.g_entry[10].field_clk
at (54.1, 67.0) and 60 um from the other eight registers on that leaf. No
route-free change reaches it: its leaf buffer is already a BUFx24 at SLVT.
flow/cts.tcl now gives every register more than 40 um from its clock buffer
a buffer of its own; run 12's final database has 31 registers more than 40 um from the cell that drives their clock.

Own checks on the final database:

- check_clock.tcl: ck_core insertion 366.8 ps (full_rate) and 364.3 ps
  (low_rate) at SS against 350, skew 82.7 ps against 80 (run 11: 358.2 and
  76.2). The latest registers are the request port registers of channel 0,
  behind the delay buffer that the builder put ahead of their port gate.
  flow/cts.tcl now bypasses every delay buffer of the gates' tree (0c7cefb,
  b2ada82); on run 12's scan database that stage estimated the registers at
  327.2 / 365.6 / 385.3 ps against run 12's 344.4 / 365.1 / 401.8, not yet
  routed.
- check_vt.py: SLVT 10.1% of 70,185 cells, pass.
- tests/scan_shift: 16 chains, no error, 9,849,792 scan-cell edges with SE
  high, every crossing register a scan cell; pass.

Rate switch on the final netlist
--------------------------------

`make rate-switch-delays` ran the rate-switch bench in Icarus on run 12's
final netlist with SDF written from the sign-off's parasitics, at SS and at
FF in runs of their own (818 s at SS), with 11,572 clock wires annotated and
no SDF error. Both channels served every request (968 and 969 at SS, 969
and 969 at FF) with no checker error: nothing lost, duplicated or reordered.
Every error of the bench is a short pulse:

.. code-block:: text

   SS  switch output  shortest high 0.542 ns, low 0.524 ns, 816 low phases under 0.531 ns
       far register   shortest high 0.559 ns, low 0.507 ns, 64 under 0.531 ns
   FF  switch output  shortest high 0.538 ns, low 0.528 ns, 808 under 0.531 ns
       far register   shortest high 0.547 ns, low 0.519 ns, 65 under 0.531 ns

The low phase is short in every full-rate cycle, not at a switch: the clock
path delays a falling edge more than a rising one. Run 09's netlist read
0.491 ns at the far register at SS. The row stays in signoff/pending.

Tree stage of the current flow on run 12's scan database
--------------------------------------------------------

The tree stage of dd0a9c1 (every delay buffer of the gates' tree bypassed,
the constraints read after the placement estimate, far registers buffered)
ran on run 12's scan database, 6 threads, hold margin 20 ps: registers
estimated at 327.2 / 365.6 / 385.3 ps, 29 far registers buffered (the run 12
miss among them), setup +60.29 ps after setup repair, then 7,256 hold buffers
(run 12's own stage: 1,192) and setup +1.28 ps, hold +15.85 ps. With the
constraints read as sign-off reads them, the input ports need far more hold
delay at the tree, so the margin there is back to 10 ps. None of this has
been routed.

Next
----

One whole run of the current flow (0c7cefb and later: the delay buffers of
the gates' tree bypassed, constraints read on estimated wires at the tree and
global route, far registers buffered) from a clean checkout. It is to show
whether insertion, skew and the one clock pin close, with hold and setup
kept.
