Run 24: the older-hit rule and the startup spacings, laid out again
==================================================================

RTL change
----------

Two scheduler faults were mended in one change of the RTL (9e0c21f, with
the startup wait restructured in a45752e, below). Each has a bench test
that fails on the RTL of release 1.5 (d76e549) and passes after the change.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test, result on d76e549
   * - reads of other rows of a bank, and aged misses to other open banks,
       wait for the line of a write while a read of the write's row waits
       behind it
     - counted_hit took every entry whose hit flag was set, also a read held
       behind an older entry of its bank and row, so hit_ahead cleared the
       aged miss of every younger entry of the channel
     - the older hit is an entry with has_pred clear or released in that
       cycle by its predecessor's column command (window gives released to
       the selector)
     - lineless_hit: reads of rows 0xB0 to 0xB2 of bank 7 served 4,584,
       4,618 and 4,652 cycles after their transfer (case A, full rate), the
       read of bank 3 row 0x31 after 4,231 (case B), limit 4,096
   * - after a core reset the first ACT and column command break tRRD,
       tFAW, tCCD_S, tCCD_L, tWTR and tRTW from commands before the reset
     - startup_wait covered only the rules of the startup PREA, while the
       reset clears the bank state's spacing timers
     - startup_wait is the largest of tXS, tRAS, tRTP, tWR, tRFCpb, tRRD,
       tFAW, tCCD_L, tCCD_S, tRTW and tWTR
     - reset_spacing: "tRRD: first ACT after a core reset 75 cycles after the
       one before it, limit 250"; the other five cases 87 cycles against 250
       or 255

Case A at low rate (set 1's reset values) passes on d76e549 too, since the
bank's forced refresh closes it within 4,096 cycles there, and is kept as a
check of the mended RTL. The channel checker keeps its command history
across a core reset, so every test checks these spacings. The Murphi
selector model takes the same older-hit rule and passes with the same
2,568,731 states as before, because its neighbor offers every line within
miss_age (doc/models.rst).

The startup wait
----------------

The first layout of 9e0c21f (run 24a) wrote the largest of the eleven fields
as a chain of ten compares. Its tree stage began setup repair at -726.57 ps
on u_channel0.u_refresh_ctrl.settle_count[1] with 728 endpoints failing,
and was stopped at the repair's iteration 730 at -560.53 ps. Timed on the
placed database with ideal clocks, the path from u_config_sync.cfg0[67] ran
through ten compare and select stages of about 160 ps each (1,696 ps against
1,011 ps required). The maximum is now a tree of four compare levels
(a45752e), the depth of the earlier chain of five, and the same path reads
+80.47 ps on run 24's placement (run 23: +91.43 ps).

Layout
------

Run 24 is `make handoff THREADS=12` in a clean checkout of a45752e with an
empty build folder, started at 05:30 with nothing else on the machine. A
first start of the same command on an earlier machine ended when that
machine was shut down in global route's hold repair; its stages up to there
gave the same figures as those below. The project's own checks ran from
08:43, once the ECO stage had written the final database, and the sign-off
from 08:51, after the GDS, on the same build at the commits named below.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - run 24
     - run 23
   * - synthesis to scan stitching
     - 05:47
     - 59,666 cells (the sign-off's count), 10,637 flip-flops, starting
       utilization 53.0% of a core of 124.362 x 175.230 um
     - 59,547 cells, 53.0%
   * - tree
     - 06:38 (51 min)
     - estimate earliest / median / latest 300.2 / 334.1 / 363.9 ps before
       the far-register groups (142 groups for 370 registers); setup repair
       from -108.06 ps at 60 ps margin on 485 endpoints (2,291 resized, 1,929
       of them threshold swaps, 48 buffers); 427 hold buffers; +49.69 /
       +8.69 ps
     - 57 min; +12.87 / +9.88 ps
   * - global route
     - 07:13 (35 min)
     - no overflow, 790,363 um; first reading +29.83 / -6.84 ps; 964 hold
       buffers at 15 ps margin; +41.85 / +12.39 ps
     - 35 min; +9.12 / -13.29 ps first, +36.35 / -13.29 ps after
   * - detailed route
     - 08:28 (1 h 12 min on 12 threads, peak 29.8 GB)
     - 0 violations after 10 passes (34,214, 9,121, 7,981, 460, 59, 40, 13,
       2, 2, 0), 661,110 um
     - 7 passes, 1 h 31 min, 659,599 um
   * - ECO stage
     - 08:37
     - routed: +22.68 ps setup at SS, +6.60 ps hold at FF; skew 93.7 to
       76.0 ps in 347 steps (ECO's figure with the board's driver); two slew
       steps on u_clock_switch.u_enable_hi (RVT to LVT to SLVT, 398.3 to
       293.1 ps at SS); hold at FF +3.00 ps, no hold step needed
     - 12 skew steps, 86.3 to 71.8 ps; one slew step; four launch-side hold
       steps (at de54744)
   * - GDS and views
     - 08:51
     - `make handoff` ended without error
     - not recorded

The picture of global-route congestion (runs/24_congestion.png) reads a
median GCell usage of 66% outside the SRAMs, 88% at the 90th percentile, and
85 of 62,355 GCells full.

Sign-off
--------

`signoff run --record` at 0f97c99 on run 24's build (the RTL of a45752e
and the bench with lineless_hit and reset_spacing): SIGNOFF PASS
pinyon_sched, 28 passed; not applicable frozen, antenna, rebuilt, levels,
faults and record (renewed by --record), in about 30 min. Bench 18 of 18,
gatesim 24 of 24 (lineless_hit and reset_spacing among the runs on the
synthesized and the final netlist), mutants 2 of 2 (30 of 30 and 19 of 20,
survivor 90 of the control draw, proved equivalent by `make proofs`),
coverage 98.932% of lines and 98.017% of branches.
`signoff run --release` at b7b4d47, with the renewed record: SIGNOFF PASS,
29 passed (record 21 of 21), in 28 min; tagged v1.6.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 23
   * - setup SS / TT / FF, full_rate
     - +26.86 / +201.94 / +285.47 ps
     - +25.66 / +197.97 / +266.10 ps
   * - setup SS / TT / FF, low_rate and scan_shift
     - +228.57 / +295.00 / +333.00 ps
     - +229.76 / +295.73 / +332.66 ps
   * - hold SS / TT / FF
     - +13.15 (scan_shift +17.83) / +9.14 / +3.00 ps
     - +19.31 / +11.12 / +4.37 ps
   * - worst hold path at FF
     - u_channel0.u_line_ingress.line_tail[6] to the SRAM
       u_channel0.g_line_ram[3].u_line_ram.u_sram (typical-only view)
     - a scan path in window entry 0 (launch-side step)
   * - clock-pin slew at TT
     - 49.7 ps (u_channel1.u_window.g_entry[0].entry_row[1])
     - 40.4 ps
   * - ck_core port skew at SS
     - 51.7 ps (u_channel1.u_req_ingress.queue_write_data[4]) against 53.3
     - 42.9 ps
   * - IR drop VDD / VSS
     - 1.05% / 0.94%
     - 1.05% / 0.94%
   * - power at TT (estimate)
     - 99.32 mW (SRAMs 81.5, clock network 6.8, leakage 1.5)
     - 99.50 mW
   * - cells synthesized / placed
     - 59,666 / 67,671
     - 59,547 / 67,286
   * - wire length
     - 661,111 um
     - 659,599 um
   * - core area
     - 21,792 um2
     - 21,792 um2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/check_clock.tcl, full_rate, SS, extracted
     - PASS: earliest 269.6 ps (u_channel0.u_window.g_entry[25].entry_line[5]),
       latest 345.6 ps (u_channel1.u_window.g_entry[0].entry_bank[4]), skew
       76.0 ps against 80, insertion 345.6 ps against 350
   * - scripts/check_clock.tcl, low_rate
     - PASS: 266.5 / 342.5 ps, skew 76.0 ps, insertion 342.5 ps
   * - scripts/check_vt.py
     - PASS, SLVT 10.9% of 67,671 cells (LVT 28.1%, RVT 61.1%); a first
       start of it in the background exited 1 with no output and was not
       explained; run again in the foreground it passed
   * - tests/scan_shift
     - PASS, 16 chains
   * - rate switch on the final netlist without delays
     - PASS, 969 and 969 requests, no pulse under 0.531 ns
   * - rate switch on the final netlist with SDF (the commands of make
       rate-switch-delays run by hand, SS and FF side by side, with the
       sign-off's parasitics of the --record run)
     - FAIL: 0 checker errors at both corners (970 and 968, 968 and 968
       requests); 817 low phases of ck_core under 0.531 ns at SS (0.527 ns at
       the switch output, 0.508 ns at the far register) and 818 at FF (0.529
       and 0.522 ns); 1,131 and 1,146 s in Icarus
   * - make proofs (at a45752e), tests/reset_xcheck (at 0f97c99)
     - PASS: mutant 90 proved by k-induction; XCHECK PASS
   * - make ci THREADS=2, clean worktree of 0f97c99, empty HOME
     - 7 passed, 0 failed, 27 min 33 s
   * - .ci/run (make ci THREADS=8), clean worktree of 60560f1, empty HOME
     - 7 passed, 0 failed, 17 min 41 s (the rate switch on the RTL 969 and
       969 requests, utilization 53.0%)
   * - tests/tool/vt_swap_crash.tcl on run 24's detailed-route database
     - signal 11 in RepairSetup::setupMoveSequence after a worst slack of
       +165.13 ps, exit 139

The commands of `make backend-checks` and `make rate-switch-delays` ran by
hand from a checkout of 0f97c99 on run 24's build, side by side with the
sign-off rather than in sequence; the SDF simulations took the parasitics of
the --record run, copied out of the sign-off's folder before the next run
emptied it. 0f97c99 differs from a45752e only in the bench and design.json,
which no stage of the flow reads.

Not done
--------

`make signoff` as one invocation from a clean checkout of the current
RTL was not run; the layout, the sign-off and the own checks ran as the
steps above on one build. The rate switch with routed delays misses as on
every netlist since release 1.3 (README, Open items). No search was made
for registers of the netlist whose reset reaches them only through their
own output.
