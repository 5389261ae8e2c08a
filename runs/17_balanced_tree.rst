Run 17: BUFx16f tree and the ECO stage's skew step
====================================================

What ran
--------
`make route THREADS=14` at 0d2b0a2 in a fresh worktree whose build folder held
run 16's synthesis, floorplan, placement and scan databases with their stamps;
those stages were reused by content, and the tree stage, global route and
detailed route were redone. `make signoff THREADS=14` then ran at 124e439 on
that build: the ECO stage and every stage after it were redone, since
flow/eco.tcl had changed. The scan shift simulation of that `make signoff`
could not build (no model for ICGx4 at RVT, which the skew step had made); it
ran again on the same netlist with the models of e656723 and passed. The
sign-off of `make signoff` failed on the record alone (power 99.39 mW against
the recorded 101.77, 2.3% off); the record was renewed at e656723 and
`signoff run` ran again on the same build at that commit (below).

Changes against run 16:

- flow/cts.tcl (0d2b0a2): each BUFx24 that the tree builder put on a clock net
  becomes a BUFx16f, with the same origin (801 buffers).
- flow/eco.tcl (48bae72): a clock skew step before the slew, hold and setup
  swaps, and swaps that find cells with bracketed names (below).

What-ifs on run 16's routed tree
--------------------------------

scripts/clock_whatif.tcl reads run 16's signed-off database (eco.odb) with the SPEF of
one corner from its sign-off, times ck_core as scripts/check_clock.tcl does (from the clock pin,
no board driver there), and then swaps cells in the timer only, on the same
extracted wires. "Difference" is the arrival of the falling edge less that of
the rising edge, less half the full-rate period: a positive figure shortens
every full-rate low phase by that much at that pin.

Along the clock path to run 16's latest ungated register
(u_channel1.u_window.line_ready[29], behind far_group_107_buffer) the
difference grows at every cell at SS: 3.23 ps at the first buffer after the
ck_hi pin, 3.38 ps at the switch's AND2x6, 4.74 ps at its OR2x6, 3.74 ps at
the AO22x2 test mux, 2.29 to 3.41 ps at each of the six BUFx24 of the tree and
3.32 ps at the far-group BUFx12f, 36.97 ps in all. At FF the same cells add
0.3 to 2.0 ps each, 15.33 ps in all. The wires add nothing.

.. list-table::
   :header-rows: 1

   * - what-if on run 16 (full_rate)
     - insertion / earliest / skew, SS
     - difference at the switch output / over the registers, SS
     - same, FF
     - worst clock-pin slew, SS
   * - as built
     - 362.6 / 265.3 / 97.2 ps
     - 15.09 / 23.26 to 36.97 ps
     - 6.11 / 10.29 to 19.26 ps
     - 55.4 ps
   * - the tree's 801 BUFx24 as BUFx16f
     - 347.8 / 248.7 / 99.2 ps
     - 15.09 / 20.20 to 30.17 ps
     - 6.11 / 9.99 to 19.42 ps
     - 56.9 ps
   * - the switch's AND2, AND2 and OR2 as three NAND2x2 (the same function as a group)
     - 365.1 / 267.8 / 97.2 ps
     - 13.62 / 21.79 to 35.50 ps
     - 5.88 / 10.06 to 19.03 ps
     - 55.4 ps

At low rate the BUFx16f what-if read 344.2 ps and 99.2 ps (run 16: 358.9 and
97.2). The BUFx16f tree was built; the NAND2 switch was not, since it gains
1.5 ps of difference and costs 2.5 ps of insertion.

Correction, found after run 17: the NAND2 row above is wrong. The script
swapped cells in the timer after reading the constraints, and the timer kept
ck_core's source latency at u_clock_switch.u_or/Y, where ck_core is generated,
so a swap of the switch's own cells showed only its effect on the slew into
the test mux. The BUFx16f row, whose cells all lie below that pin, stands: a
swap below it reads the same in the timer as in a fresh run (AO22x1 at the test
mux, 357.7 against 357.6 ps). scripts/clock_whatif.tcl now swaps in the
database before the constraints are read, and runs/19_nand_switch.rst gives the
NAND2 form's figures on run 17's wires.

Skew step of the ECO stage
--------------------------

A clock buffer or clock gate whose registers arrive earlier than the latest
register less 76 ps (80 less a 4 ps margin) is slowed a threshold flavour
step, SL to L to R; the layout does not change. A step is undone when any
register becomes later than the latest was, when setup at SS or hold at FF or
SS falls below the smaller of its figure before the step and the stage's
margins (5 ps setup, 2 ps hold), or when a pin of the driven net goes over
57 ps of slew at SS (sign-off holds clock pins to 60 ps at TT, where slews are
smaller). When the driver is refused, the driver one level up is tried under
the same test.

Trying it on run 16's routed database showed that every swap of the ECO stage
had skipped cells with brackets in their names: the stage looked cells up by
the timer's name, and the database keeps those brackets escaped. Nothing had
needed such a swap in run 16 (its one slew swap was on u_clock_switch.u_enable_hi),
but the skew step needs them; the stage now looks cells up through the timer
(db_inst). On run 16's database the step then made 263 steps: skew 97.2 to
75.9 ps by scripts/check_clock.tcl in both modes, latest unchanged (362.6 ps),
setup +39.78 ps at SS, hold +2.19 ps at FF.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 17
     - run 16
   * - tree (setup / hold at SS / FF, placement parasitics)
     - +53.39 / +9.28 ps; 2,233 hold buffers; 414 far registers in 189
       groups; estimate earliest / median / latest 301.1 / 334.5 / 358.3 ps;
       about 18 min
     - +55.68 / +7.25 ps; 2,328 hold buffers; 410 in 192 groups; 327.2 /
       365.6 / 385.3 ps; 38 min
   * - global route
     - first reading +37.64 / -7.17 ps; after repair +50.38 / +12.89 ps;
       565 hold buffers; no overflow; 23 min
     - +50.33 / +10.60 ps; 1,841 hold buffers; no overflow; 27 min
   * - detailed route
     - 0 violations after 9 passes (40,644, 12,944, 11,831, 926, 183, 16, 5,
       5, 0); 1 h 19 min 50 s on 14 threads; peak 31.1 GB; 699,285 um
     - 0 after 9 passes; 1 h 36 min 48 s; peak 31.3 GB; 700,532 um
   * - ECO stage (own extraction)
     - routed +31.76 / +5.67 ps; skew step: earliest 278.0 to 298.6 ps
       against a latest of 374.6 (board driver included), 96.7 to 76.0 ps, 362
       steps in three rounds (354 on BUFx16f, 8 on ICGx4, four of which are
       now RVT), none undone; three slew swaps (u_clock_switch.u_enable_hi RVT
       to LVT to SLVT, 391.3 to 290.2 ps; place6742, a BUFx10, LVT to SLVT,
       304.6 to 303.4 ps); setup +30.81 ps at SS, hold +5.67 ps at FF; 10 min
     - +39.78 / +2.03 ps; one slew swap

Sign-off (run 17's build)
-------------------------

`signoff run signoff/pinyon_sched.toml` at e656723 on run 17's build, no
stage redone: SIGNOFF PASS, 29 checks passed, not applicable frozen, antenna,
rebuilt, levels and faults. `signoff run signoff/pinyon_sched.toml --release` at
2dc1d14 (the clock_insertion pending row removed) on the same build: SIGNOFF
PASS, 29 checks, release bars met, every figure below equal to the plain
run's. Local `make ci THREADS=4` on a clean worktree of e656723: 7 passed, 0
failed. (The sign-off inside `make signoff` at 124e439
had failed on the record alone: power 99.392 mW against the recorded 101.77.)

- setup, SS / TT / FF: full_rate +30.81 / +186.22 / +263.25 ps; low_rate and
  scan_shift +226.50 / +296.51 / +334.23 ps (run 16: full_rate +39.78 at SS).
- hold, SS / TT / FF: +18.77 / +10.55 / +5.67 ps in every mode (run 16:
  +22.81 / +17.60 / +2.03).
- clock-pin slew: 49.9 ps at TT on u_channel0.u_window.g_entry[1].entry_row[7],
  0 of 10,637 pins over 60 (run 16: 53.4 ps).
- port skew: ck_core 38.1 ps at SS against 53.3
  (u_channel0.u_line_ingress.line_write_data[2] at 327.1 ps against a mean of
  289.0; run 16: 42.9 ps); hclk 5.3 ps.
- IR: 1.511% VDD (10.6 mV) and 1.351% VSS (9.46 mV), both at the clock buffer
  of channel 1's line RAM 0 (111.1, 121.8 um). Power 99.39 mW at TT, 6.80 mW
  of it the clock network (run 16: 9.16), 81.53 mW the SRAMs' stated figure
  (estimates).
- placed cells 66,861, utilization 57.0%, cell area 9,968.7 um2, wire
  699,285 um; coverage 98.8% of lines and 97.8% of branches; mutants 30 of
  30 and 19 of 20 (the survivor 90 is proved equivalent).

Project's own checks (run 17)
-----------------------------

- check_clock.tcl, SS, extracted: full_rate earliest 267.3 ps
  (u_channel0.u_window.g_entry[19].wait_count[5]), latest 343.2 ps
  (u_channel1.u_window.g_entry[0].entry_row[10]), skew 76.0 ps, PASS;
  low_rate 263.6 / 339.6 / 76.0 ps, PASS (run 16: 362.6 / 97.2 and 358.9 /
  97.2, FAIL). First met in both modes.
- check_vt.py: SLVT 10.6% of 66,861 cells. Scan shift: 16 chains shifted
  (with the models of e656723).
- Rate switch on the final netlist without delays: pass (969 and 968
  requests).

Rate switch with SDF (run 17)
-----------------------------

`make rate-switch-delays` on run 17's netlist with sign-off parasitics, one
corner a run (far probe the latest flip-flop without a clock gate,
u_channel0.u_line_ingress.released[104], 314.9 ps at SS and 204.2 ps at FF by
the SDF's own arrivals): nothing lost, duplicated or reordered (968/969
requests at SS, 969/969 at FF, checkers 0 errors, 0 SDF errors). Every
full-rate low phase is still short: at SS 0.525 ns at the switch output and
0.506 ns at the far flip-flop (816 low phases under 0.531 ns), at FF 0.529 and
0.523 ns (808); the longest high phases are 0.541 / 0.560 ns at SS. Run 16
read 0.524 / 0.501 ns at SS and 0.528 / 0.525 ns at FF (another far
flip-flop). Miss. The core reset in a rate sequence gave no shorter pulse.
Proof of mutant 90: pass. Four-state check after reset: XCHECK PASS.

Why the pulse check stays missed
--------------------------------

The bench allows a low phase of 0.531 ns, 2.3 ps under half the period. Every
cell of the clock path, the switch's included, delays a falling edge more than
a rising one, and by different amounts on different branches: on run 16 the
difference spread from 23.3 to 37.0 ps over the ungated registers at SS and
from 10.3 to 19.3 ps at FF, and with the BUFx16f tree from 20.2 to 30.2 ps
and 10.0 to 19.4 ps (what-ifs above). A single correction at the root, such
as a stage that delays rising edges, shifts every register alike, so it could
centre the spread but not bring it within 2.3 ps, and the correction a cell
gives scales differently from SS to FF. Meeting the check at every register
would take a tree whose stages cancel each other's difference (pairs of
matched inverters, which the tree builder does not make) or a clock that is
corrected near the registers; neither was tried. Run 17's BUFx16f tree is the
one attempt built, the NAND2 switch the one evaluated on wires and not built.

Pictures of run 17 (`make pictures` on run 17's build, scripts/pictures.tcl):
runs/17_placement.png, runs/17_congestion.png (global route, no overflow),
runs/17_clock_tree.png (the ck_core tree in full_rate at SS).
