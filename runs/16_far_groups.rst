Run 16: far registers grouped at the tree
=========================================

What ran
--------
`make signoff THREADS=14` at d5e8f55 in a fresh worktree whose build folder
held run 13's synthesis, floorplan, placement and scan databases with their
stamps; those stages were reused by content, and the tree stage and every
stage after it were redone. The one change in the flow against run 13 is the
tree stage's handling of far registers (runs/15_clock_layers.rst): the 410
registers more than 25 um from their leaf buffer went into 192 groups, each
with a BUFx12f at SLVT at its centre on the same leaf net.

The sign-off of that run ended SIGNOFF FAIL with one item only: nothing
failed under the pending row pinyon_sched:clocks, so the row had to go. The row
was removed (a27b072) and `signoff run signoff/pinyon_sched.toml` ran again on
a copy of the same build folder at a27b072, with no stage redone: SIGNOFF
PASS, 29 checks passed, not applicable frozen, antenna, rebuilt, levels and
faults. `signoff run signoff/pinyon_sched.toml --release` on that build then
ended SIGNOFF PASS too, with the release bars met and every figure equal to the
plain run's. Local `make ci THREADS=8` on a clean worktree of 66673bc: 7
passed, 0 failed, about 16 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 16
     - run 13
   * - tree (setup / hold at SS / FF, placement parasitics)
     - +55.68 / +7.25 ps; 2,328 hold buffers; 38 min
     - +55.68 / +9.48 ps; 2,342 hold buffers; 26 min
   * - global route, first reading
     - -37.36 / -9.84 ps; repair_design then inserted 40 buffers on 23 nets
     - +40.70 / -8.96 ps
   * - global route, after repair
     - +50.33 / +10.60 ps; 1,841 hold buffers; no overflow; 27 min
     - +50.31 / +14.40 ps; 1,952 hold buffers; no overflow; 22 min
   * - detailed route
     - 0 violations after 9 passes; 1 h 36 min 48 s on 14 threads; peak
       31.3 GB; 700,532 um
     - 0 after 7 passes; 1 h 35 min; peak 31.1 GB
   * - ECO stage (own extraction)
     - setup +39.78 ps at SS, hold +2.03 ps at FF; one slew swap
       (u_clock_switch.u_enable_hi, DFFLQNx1 RVT to LVT, 312.3 to 257.2 ps)
     - run 14 sign-off: +20.20 / +5.84 ps

Sign-off (run 16's build)
-------------------------

- clock-pin slew: 53.36 ps at TT, on u_channel1.u_window.g_entry[24].entry_row[0],
  0 of 10,637 pins over 60 (run 14: 82.73 ps on 4 pins).
- setup, SS / TT / FF: full_rate +39.78 / +189.55 / +265.73 ps; low_rate and
  scan_shift +222.93 / +293.55 / +332.61 ps.
- hold, SS / TT / FF: full_rate and low_rate +22.81 / +17.60 / +2.03 ps;
  scan_shift +29.06 / +17.60 / +2.03 ps.
- port skew: ck_core 42.9 ps at SS against 53.3 (u_channel0.u_line_ingress.line_write_data[2],
  behind far_group_170_buffer, 356 ps against a mean of 313 ps; run 14: 28.8 ps);
  hclk 5.5 ps.
- IR: 1.496% VDD (10.5 mV) and 1.457% VSS (10.2 mV), both at the SRAM clock
  buffers beside channel 1's and channel 0's line RAMs. Power 101.75 mW at
  TT, 9.16 mW of it the clock network, 81.52 mW the SRAMs' stated figure
  (estimates).
- placed cells 66,966, utilization 57.5%, cell area 10,074.6 um2 (record:
  21 of 21 within 2% of runs/signoff.csv), wire 700,532 um.
- 28 checks passed; clocks failed only on the stale pending row.

Project's own checks (run 16)
-----------------------------

- check_clock.tcl, SS, extracted: full_rate earliest 265.3 ps
  (u_channel0.u_window.g_entry[29].entry_line[3]), latest 362.6 ps
  (u_channel0.u_window.g_entry[10].entry_bank[0], behind far_group_155_buffer),
  skew 97.2 ps; low_rate 261.7 / 358.9 / 97.2 ps. FAIL against 350 and 80
  (run 14: 360.6 and 94.7). Registers by 10 ps from 260: 21, 368, 647,
  2,007, 2,219, 3,025, 1,207, 249, 146, 6 and 1; the 7 over 350 ps are all
  behind far-group buffers. The groups cured the slew and cost insertion: a
  far register now sees its leaf's wire and a buffer.
- check_vt.py: SLVT 11.1% of 66,966 cells. Scan shift: 16 chains shifted.
- Views: against flat timing in full_rate without derates, inputs within
  4.0 ps at every corner, latest clock-to-output 20.6 to 26.2 ps later than
  flat at SS, 16.2 to 18.4 at TT, 12.7 to 13.9 at FF; the abstract's 1,434 pins
  are where run 14's were.

Pictures of run 16 (`make pictures` on the build of the sign-off at a27b072,
scripts/pictures.tcl): runs/16_placement.png (units coloured, SRAMs outlined),
runs/16_congestion.png (global route of run 16, no overflow),
runs/16_clock_tree.png (the ck_core tree in full_rate at SS).

Rate switch with SDF (run 16)
-----------------------------

`make rate-switch-delays` on run 16's netlist with sign-off parasitics, one
corner a run (scripts/write_sdf.tcl; far probe the latest flip-flop without a
clock gate, u_channel1.u_window.line_ready[29], 370.8 ps at SS and 250.3 ps at
FF by the SDF's own arrivals): nothing lost, duplicated or reordered (968/969
requests at SS, 969/969 at FF, checkers 0 errors, 0 SDF errors), but every
full-rate low phase is short: at SS 0.524 ns at the switch output and 0.501 ns
at the far flip-flop (816 low phases under 0.531 ns), at FF 0.528 and
0.525 ns (808). Miss, as in run 14. The core reset in a rate sequence gave no
shorter pulse. Rate switch on the final netlist without delays: pass (969 and
968 requests). Proof of mutant 90: pass (k-induction). Four-state check after
reset: XCHECK PASS.

`make signoff` itself ended with exit status 2, from check_clock.tcl and the
SDF rate switch.
