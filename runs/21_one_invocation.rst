Run 21: release 1.3's design by one uninterrupted make signoff
=============================================================

What ran
--------

Run 18 rebuilt release 1.2's design from a clean checkout, but it was stopped
once in global route and started again in the same checkout. Run 21 is one
uninterrupted `make signoff THREADS=14` in a clean checkout of 2857f84 with an
empty build folder, started at 00:48 and not stopped. Its flow inputs (RTL,
constraints, flow scripts, Makefile and sign-off configuration) are those of
releases 1.2 and 1.3. While it ran, the what-ifs of run 20 (1 to 4 threads,
before detailed route), a local CI run (2 threads, during detailed route) and
the ECO experiment below (2 threads, during the tree stage and global route)
shared the machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - against run 18
   * - synthesis to scan stitching
     - 01:04 (16 min)
     - placement and scan databases byte for byte the same
   * - tree
     - 01:22 (18 min)
     - tree database byte for byte the same
   * - global route
     - 01:41 (19 min)
     - +37.64 / -7.17 ps before repair, +50.38 / +12.89 ps after; route
       guides byte for byte the same
   * - detailed route
     - 03:08 (1 h 23 min 58 s on 14 threads, peak 30.9 GB)
     - the same nine passes (40,644, 12,944, 11,831, 926, 183, 16, 5, 5, 0),
       699,285 um; DEF and netlist byte for byte the same
   * - ECO stage
     - 03:19 (11 min)
     - routed +31.76 / +5.67 ps, the same 362 skew steps and three slew swaps,
       setup +30.81 ps at SS, hold +5.67 ps at FF
   * - GDS, views and sign-off
     - 03:56
     - SIGNOFF PASS, 29 checks
   * - own checks
     - 04:22 (25 min)
     - the same results, below

The invocation took 3 h 33 min 34 s in all (`/usr/bin/time`: largest process
31.6 GB) and ended with status 2, for the rate switch with routed delays.
Detailed route took 7 min longer than run 18's, with the other work beside it.

Sign-off
--------

`signoff run` inside `make signoff`: SIGNOFF PASS pinyon_sched, 29 passed; not
applicable frozen, antenna, rebuilt, levels and faults. Of the report's 138
figures only the RTL simulation time differs from run 18's:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, full_rate (ps)
     - +30.81
     - +186.22
     - +263.25
   * - setup, low_rate and scan_shift (ps)
     - +226.50
     - +296.51
     - +334.23
   * - hold, every mode (ps)
     - +18.77
     - +10.55
     - +5.67

Clock-pin slew 49.9 ps at TT, port skew 38.1 ps, static IR drop 1.511% (VDD)
and 1.351% (VSS), power 99.39 mW at TT (estimate), 66,861 placed cells.

`signoff run signoff/pinyon_sched.toml` at 4d36fe4 on the same build, no stage
redone, with the bench's new case of a core reset at low rate with hclk
stopped: SIGNOFF PASS, 29 checks (bench 18 of 18), 04:26 to 04:44. Local
`make ci THREADS=2` on a clean worktree of 02751df: 7 passed, 0 failed, and
`make ci THREADS=8` with an empty HOME on a clean worktree of cc11ca9: 7
passed, 0 failed.

Own checks
----------

The project's own checks ran inside the same invocation, with run 18's
results:

- scripts/check_clock.tcl: full_rate insertion 343.2 ps, skew 76.0 ps;
  low_rate 339.6 ps, 76.0 ps; PASS in both modes.
- scripts/check_vt.py: SLVT 10.6% of 66,861 cells, PASS. Scan shift: 16
  chains, PASS.
- Rate switch on the final netlist without delays: PASS (969 and 968
  requests).
- Rate switch with SDF: nothing lost, duplicated or reordered (968/969
  requests at SS, 969/969 at FF, checkers 0 errors, 0 SDF errors), but every
  full-rate low phase is short: 0.525 ns at the switch output and 0.506 ns at
  the far flip-flop at SS (816 under 0.531 ns), 0.529 and 0.523 ns at FF (808).
  FAIL, as in runs 17 and 18.
- Proof of mutant 90: PASS. Four-state check after reset: XCHECK PASS.

Hold margin at FF, tried on run 18's routed database
-----------------------------------------------------

Hold at FF is +5.67 ps, and flat timing at a parent has been seen to read hold
inside a block 4 to 6 ps worse than the block alone. The ECO stage only
repairs misses, so a copy of flow/eco.tcl (not committed) added a 10 ps hold
margin for its hold step alone and ran on run 18's routed database (2
threads). Its threshold-voltage swaps found 33 endpoints under 10 ps at FF and
made 15 swaps, after which 18 remained and a second round found no swap that
its guards kept. The worst path runs from a line_write_data register through
one buffer and one inverter into channel 1's line RAM 0. A fresh session per corner on its output read hold +5.99 ps at FF
(from +5.67) and setup +30.81 ps at SS and +263.25 ps at FF, unchanged. More
hold margin therefore needs delay buffers and a patch route, which the ECO
stage does not make (runs/12_closure.rst), so the change was not kept.

The ECO session's own report after those swaps read setup -408.20 ps at SS
and -301.12 ps at FF, where the fresh sessions read the figures above. The
stage's two-corner session is therefore not to be trusted after swaps on data
paths of this kind; in the committed flow the hold step does not run while
hold is met, and every run so far ended before it.
