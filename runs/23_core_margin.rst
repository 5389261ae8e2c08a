Run 23: the core sized from synthesis, hold taken on the launch side
===================================================================

Starting utilization
--------------------

The mended RTL of run 22 synthesizes to 59,547 cells, and in the core that
was frozen with the die it started at 51.4%, under the window of
scripts/check_floorplan.py (53% within 1.5 points), so CI's flow step failed.
The die stays as frozen (goal die_area_um2). The floorplan script now sizes
the core inside it from the measured area at 53%, by an equal margin on every
side in steps of 0.54 um (two rows and ten sites, so that rows keep their
place on the M1 to M3 tracks) and never under 1.08 um (78b6d46). Nothing was
added to the logic.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 22
   * - cells, scan swap, macros
     - 8,050.3 + 773.8 + 2,715.3 = 11,539.4 um2
     - the same
   * - margin
     - 2.16 um
     - 1.08 um
   * - core
     - 124.362 x 175.230 um
     - 126.522 x 177.390 um
   * - starting utilization
     - 53.0%
     - 51.4%

`make ci THREADS=2` with an empty HOME on a clean worktree of 78b6d46:
7 passed, 0 failed (21 min 53 s), the flow step included.

Layout
------

Run 23 is `make signoff THREADS=12` in a clean checkout of 78b6d46 with an
empty build folder, started at 17:57. Its sign-off failed hold in one path
(below), so it was stopped in the sign-off at 22:12, the ECO stage was
changed (de54744), and `make eco gds THREADS=12` redid the ECO stage and the
GDS on the same build; nothing before them changed. The views and the
project's own checks ran after that, and the sign-off ran at the commits
named below. Helpers' Icarus runs (one or two cores), a local CI run (two
threads, during the tree stage) and a patch-route trial on run 22's database
(four threads, stopped) shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - run 23
     - run 22
   * - synthesis to scan stitching
     - 18:17
     - 59,547 cells, 10,637 flip-flops, starting utilization 53.0%
     - the same cells; 51.4%
   * - tree
     - 19:14 (57 min)
     - estimate earliest / median / latest 299.5 / 338.8 / 366.7 ps (run
       22: 277.6 / 337.8 / 364.9) before the far-register groups (99 groups
       for 176 registers); setup repair from -104.44 ps at 60 ps margin,
       1,756 threshold swaps; 456 hold buffers; +12.87 / +9.88 ps
     - 63 min; +36.04 / +9.34 ps
   * - global route
     - 19:49 (35 min)
     - no overflow; first reading +9.12 / -13.29 ps, after repair +36.35 /
       -13.29 ps: hold repair could not move one scan path (RSZ-0064, below)
     - -30.98 / -17.13 ps first, +24.39 / +12.65 ps after
   * - detailed route
     - 21:24 (1 h 31 min 13 s on 12 threads, peak 29.5 GB)
     - 0 violations after 7 passes (34,145, 8,686, 7,472, 324, 13, 1, 0),
       659,599 um
     - 8 passes, 1 h 39 min, 648,667 um
   * - ECO stage at 78b6d46
     - 21:30
     - skew 86.3 to 71.8 ps in 12 steps (ECO's figure with the board's
       driver); one slew swap (u_clock_switch.u_enable_hi RVT to LVT, 308.3
       to 256.1 ps); hold at FF -13.07 ps with no step kept
     - 97 skew steps, +26.81 / +5.29 ps
   * - sign-off inside make signoff
     - stopped at 22:12
     - every check up to power passed but timing: hold in scan_shift at FF
       -13.07 ps on one of 22,157 endpoints
     -
   * - ECO stage and GDS at de54744
     - 22:08 (3 min 22 s)
     - the same skew and slew steps, and four launch-side hold steps:
       +4.37 ps at FF in the ECO's own timing
     -

The in-session setup figure after the slew swap again read -825.73 ps at SS
and -720.91 ps at FF, which the sign-off does not see; the same misreport was
noted in runs 21 and 22.

Hold on the launch side
-----------------------

The scan chain stitched after placement joins
u_channel1.u_window.g_entry[0].entry_write (QN) to the SI of
u_channel1.u_window.line_ready[19] with no cell between them. The launch
register hangs on the field gate of window entry 0 (173.6 ps at FF) and the
capture register on a leaf buffer behind a 33.9 ps wire (268.4 ps), so with
the clock reconvergence credit the path missed hold by 13.07 ps at FF in
scan_shift. The sign-off failed it in scan_shift alone; the ECO stage, which
times the full_rate constraints, reads it as well, since the cell's hold check
at SI does not depend on SE. Global route's hold repair ended at -13.29 ps on
that endpoint with three hold buffers kept (RSZ-0064). The ECO stage's hold
step swaps only the cells between two registers, and here there are none.

The ECO stage now takes such an endpoint on the launch side: the clock buffer
and the gate above the launching register, then the register itself, are made
slower a flavour step at a time under the skew step's latest-arrival and
clock-slew guards and the usual setup and hold guards (de54744). On run 23's
database:

.. list-table::
   :header-rows: 1

   * - step
     - endpoint at FF
   * - before
     - -13.07 ps
   * - clkbuf_2_3__f_u_channel1.u_window.g_entry[0].field_clk SLVT to LVT
     - -11.69 ps
   * - the same buffer LVT to RVT
     - -8.66 ps
   * - u_channel1.u_window.g_entry[0].u_field_gate.u_icg SLVT to LVT
     - -5.60 ps
   * - the same gate LVT to RVT
     - undone: the latest register from 363.28 to 363.92 ps
   * - u_channel1.u_window.g_entry[0].entry_write LVT to RVT
     - +4.37 ps

A patch route was tried first, on run 22's database outside the build: one
BUFx2 ahead of the clock pin of the line gate of
u_channel0.u_window.g_entry[6] (run 22's skew miss), placed beside it, its
two nets' wires removed, then global route in incremental mode and detailed
route on four threads. The router's first pass went over the whole die and
was at 10% after five minutes, so the trial was stopped; a patch route stays
outside the ECO stage.

The rate switch with delays
---------------------------

Run 22's SDF simulation at SS had ended at its 200 us watchdog with
phy_rate_lo unknown from the system reset on. The cause is four-state
pessimism in the netlist, not the delays. Synthesis gave
u_rate_ctrl.slice_rate_lo, whose output is also phy_rate_lo, a D input that
reduces to q & ~q while the system reset is active: 0 in silicon for either
start value, but x in Icarus, so the rate controller loaded its target as x
after the core reset and the switch's select, its enables and then ck_core
followed. Icarus without SDF shows the same; the run without delays passes
because Verilator is two-state. The generated cell models now start every
flip-flop and latch at a random value under POWER_UP_STATE, which only the
delay run defines (c2c341c). The same change ties the traffic sources'
line_hold input to 0 in the rate-switch bench, where it had been left open
since the scheduler tests added it: Icarus let it float, so no write line was
offered.

With write lines flowing, run 22's netlist read 30 checker errors on channel
0 ("WR of tag ... carries data other than its line"). The SRAM models changed
their read data at rclk itself, while the views give 218 ps from rclk, so a
register whose clock arrives after the macro's took the next word. The models
now give the read data SRAM_READ_DELAY, which the delay run sets to the
views' 0.218 ns (6b98bcb).

.. list-table::
   :header-rows: 1

   * - run 22's netlist, SS, whole test
     - checker errors
     - bench errors
     - time in Icarus
   * - before (run 22)
     - no result, unknown from the reset on
     - watchdog at 200 us
     - 3,445 s
   * - random start values and line_hold tied
     - 30 (write data, channel 0)
     - 1,634, every one a short low phase
     - 1,538 s
   * - and the SRAM read delay
     - 0
     - 1,634, every one a short low phase
     - 1,320 s

The 1,634 bench errors are the duty-cycle miss known since release 1.3: 817
low phases of ck_core at 0.526 ns at the switch output and 817 at 0.506 ns at
the far register, against 0.531 ns.

Not done: a search of the netlist for other registers whose reset reaches
them only through their own output; the random start values would hide a
register in the netlist that lacks a reset (the four-state reset check runs
on the RTL).

Sign-off
--------

`signoff run --record` at 6eba9ef on run 23's build: SIGNOFF PASS
pinyon_sched, 28 passed; not applicable frozen, antenna, rebuilt, levels,
faults and record (renewed by --record), in 34 min 38 s. Bench 18 of 18,
gatesim 24 of 24, mutants 2 of 2 (survivor 90 of the control draw, proved
equivalent by `make proofs`). `signoff run --release` at 521091c, with the
renewed record: SIGNOFF PASS, 29 passed (record 21 of 21), in 32 min 52 s; tagged v1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 22
   * - setup SS / TT / FF, full_rate
     - +25.66 / +197.97 / +266.10 ps
     - +26.81 / +221.10 / +293.34 ps
   * - setup SS / TT / FF, low_rate and scan_shift
     - +229.76 / +295.73 / +332.66 ps
     - +244.00 / +310.49 / +346.94 ps
   * - hold SS / TT / FF, every mode
     - +19.31 / +11.12 / +4.37 ps
     - +20.18 / +10.90 / +5.29 ps
   * - clock-pin slew at TT
     - 40.4 ps
     - 52.9 ps
   * - ck_core port skew at SS
     - 42.9 ps
     - 33.4 ps
   * - IR drop VDD / VSS
     - 1.05% / 0.94%
     - 1.33% / 1.43%
   * - power at TT (estimate)
     - 99.50 mW (SRAMs 81.5, clock network 7.0, leakage 1.5)
     - 99.37 mW
   * - cells synthesized / placed
     - 59,547 / 67,286
     - 59,547 / 67,060
   * - wire length
     - 659,599 um
     - 648,667 um
   * - core area
     - 21,792 um2
     - 22,444 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/check_clock.tcl, full_rate, SS, extracted
     - PASS: earliest 261.1 ps (u_channel1.u_window.g_entry[12].entry_line[5]),
       latest 332.9 ps (u_channel1.u_window.g_entry[27].entry_write), skew
       71.8 ps against 80, insertion 332.9 ps against 350
   * - scripts/check_clock.tcl, low_rate
     - PASS: 258.9 / 330.7 ps, skew 71.8 ps, insertion 330.7 ps
   * - scripts/check_vt.py
     - PASS, SLVT 10.7% of 67,286 cells (LVT 28.0%, RVT 61.3%)
   * - tests/scan_shift
     - PASS, 16 chains
   * - scripts/check_floorplan.py (CI, 78b6d46)
     - PASS, 53.0%
   * - rate switch on the final netlist without delays
     - PASS, 969 and 969 requests, no pulse under 0.531 ns
   * - rate switch on the final netlist with SDF (run by hand with the
       commands of make rate-switch-delays, SS and FF side by side)
     - FAIL: 0 checker errors at both corners (970 and 968, 968 and 968
       requests); 817 low phases of ck_core under 0.531 ns at SS (0.525 ns at
       the switch output, 0.505 ns at the far register) and 818 at FF (0.530
       and 0.523 ns); 2,170 and 2,188 s in Icarus
   * - make proofs, tests/reset_xcheck
     - PASS: mutant 90 proved by k-induction; XCHECK PASS (run on the build of de54744)
   * - tests/tool/vt_swap_crash.tcl on run 23's database
     - signal 11 in RepairSetup::setupMoveSequence after a worst slack of
       +151.80 ps, exit 139
