Run 18: release 1.2's design from a clean checkout
==================================================

What ran
--------
Runs 14 to 17 each took their first stages from an earlier build by content,
so release 1.2 (run 17) had not come from one `make signoff` of an empty build
folder. Run 18 is `make signoff THREADS=14` in a clean checkout of 35c3fcb with
an empty build folder. It was stopped during global route to free the machine
for run 19, and started again in the same checkout at d1e2c2e, whose flow
inputs (RTL, constraints, flow scripts, Makefile and sign-off configuration)
are the same as 35c3fcb's; the second start took synthesis to the tree from
the first by content and redid global route and everything after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - against run 17
   * - synthesis to scan stitching
     - 12 min
     - scan database byte for byte the same
   * - tree
     - 16 min
     - tree database byte for byte the same (+53.39 / +9.28 ps, 2,233 hold
       buffers, 414 far registers in 189 groups)
   * - global route (second start)
     - 19 min
     - +37.64 / -7.17 ps before repair, +50.38 / +12.89 ps after; route
       guides byte for byte the same
   * - detailed route
     - 1 h 16 min 24 s on 14 threads, peak 30.0 GB
     - the same nine passes (40,644, 12,944, 11,831, 926, 183, 16, 5, 5, 0);
       DEF and netlist byte for byte the same
   * - ECO stage
     - 10 min
     - netlist byte for byte the same
   * - views and sign-off
     - 30 min
     - SIGNOFF PASS, 29 checks

The database files themselves differ from run 17's where they hold more than
the design (global.odb differs while its guides and log do not), so the
comparison is on the DEF, netlists, guides and logs.

Sign-off
--------

`signoff run` inside `make signoff`: SIGNOFF PASS pinyon_sched, 29 passed; not
applicable frozen, antenna, rebuilt, levels and faults. Every figure in its
report equals run 17's release run: setup +30.81 ps at SS in full_rate, hold
+5.67 ps at FF in every mode, clock-pin slew 49.9 ps, port skew 38.1 ps,
power 99.39 mW (estimate), 66,861 placed cells, 699,285 um of wire.

`signoff run signoff/pinyon_sched.toml --release` at cd9c02f on the same
build, no stage redone: SIGNOFF PASS, 29 checks, the same figures (release
1.3, tag v1.3). Local `make ci THREADS=4` on a clean worktree of cd9c02f: 7
passed, 0 failed.

Own checks
----------

The project's own checks ran inside the same `make signoff` (the second start
took 2 h 48 min in all, peak 30.7 GB) with the same results as run 17's:

- scripts/check_clock.tcl: full_rate insertion 343.2 ps, skew 76.0 ps;
  low_rate 339.6 ps, 76.0 ps; PASS in both modes.
- Scan shift: 16 chains shifted, SE high at every scan-cell edge, PASS.
- Rate switch on the final netlist without delays: PASS (969 and 968
  requests).
- Rate switch with SDF: nothing lost, duplicated or reordered (968/969
  requests at SS, 969/969 at FF, checkers 0 errors, 0 SDF errors), but every
  full-rate low phase is short: 0.525 ns at the switch output and 0.506 ns at
  the far flip-flop at SS (816 under 0.531 ns), 0.529 and 0.523 ns at FF (808).
  FAIL, as in run 17, and `make signoff` ends with status 2 for it.
- Proof of mutant 90: PASS. Four-state check after reset: XCHECK PASS.

Also run
--------

The VT-swap crash of repair_timing was tried again on run 17's database
during this run (tests/tool/vt_swap_crash.tcl, exit 139, the same signal 11
in RepairSetup::setupMoveSequence).
