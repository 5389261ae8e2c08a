# pinyon-sched

pinyon-sched is a two-channel GDDR7 command scheduler for one pair of channels
of a 384-bit GDDR7 interface, built in ASAP7 for 937.5 MHz as one flat block
with 10 SRAM macros. Each channel takes read and write requests and 32-byte
write lines from the memory-slice neighbor, keeps them in SRAM, and issues one
row command and one column command per cycle to the PHY. A 32-bit AHB-Lite
slave holds the DRAM timing parameters and the rate request, and a
glitch-free clock switch moves the block between full rate (ck_hi,
937.5 MHz) and low rate (ck_lo, 468.75 MHz) while both channels are in
self-refresh.

![placement by unit, run 23](runs/23_placement.png)

The picture is run 23's final database with the power straps hidden: the 10
SRAMs in blue, each channel's window, selector, ingress and command encoder,
the AHB block and the clock switch in colour (scripts/pictures.tcl; the
congestion map and the clock tree are beside it in runs/).

Sign-off passes, but the design is **not signed off**. Run 23 lays out the
mended scheduler again in a core sized from synthesis inside the frozen die:
`make signoff THREADS=12` from a clean checkout of 78b6d46 with an empty
build folder to detailed route, the ECO stage and the GDS redone at de54744
after its sign-off found one hold miss on a scan path, then
`signoff run --record` at 6eba9ef and `signoff run --release` at 521091c on
the same build. Both end SIGNOFF PASS. Setup and hold are met in full_rate,
low_rate and scan_shift at SS, TT and FF, and the project's own checks pass
(ck_core skew 71.8 ps, insertion 332.9 ps, starting utilization 53.0%) but
one. The statement of work counts a design as signed off when one
`make signoff` from a clean checkout gives SIGNOFF PASS and the project's own
checks pass, and accepts the work when the switch simulation passes. The
rate switch with routed delays misses (see Open items): nothing is lost or
reordered, but every full-rate low phase of ck_core is shorter than 533 ps,
as on every netlist since release 1.3, after three different attempts.

## Status

Closed: the trial netlist, the first full pass (run 09: the frozen RTL routed
to GDS, the whole sign-off in every mode at SS and FF), and closure (run 21:
SIGNOFF PASS in every mode at SS and FF from one `make signoff` of a clean
checkout, the project's own checks passing but for one).

Landed, with its run: the scheduler mends at the ports (20d3526), each with a
bench test that fails on release 1.3's RTL (refresh_force, close_hits,
startup_reset, reset_wdata), laid out again and signed off in every mode and
corner (runs 22 and 23); the interface reference and the model notes stated
as the design behaves; the core sized from synthesis at 53% inside the frozen
die (run 23); the launch-side hold step of the ECO stage (run 23); the rate
switch with delays simulated to its end, with random start values in the
netlist's cells and the SRAMs' read delay (run 23).

Open: the rate switch with routed delays (short full-rate low phases from
the clock path's duty-cycle distortion, after three different attempts in
runs 17, 19 and 20). The design is therefore not signed off. The sign-off
command passes (run 23 at 6eba9ef and 521091c, run 22, run 21 and run 18
from a clean checkout, run 17 as release 1.2, run 16 as release 1.1);
release 1.0 (run 14) ended SIGNOFF OPEN.

Landed for closure, each with its record in runs/:

- DR-17 is fixed in the RTL (50551e2): a core reset alone keeps the rate, the
  clock switch and each channel's self-refresh state, and only a system reset
  (hresetn low during a core reset) clears them. The change was reviewed, and
  the review's findings DR-21 to DR-26 are in doc/design_review.rst. Bench
  cases cover a core reset at low rate in mid-traffic and one in each step of
  a rate sequence.
- Flow: the frozen outline, a power grid derived from the SRAMs' current
  (M7 over each SRAM, M8 and M9 at 10.8 um; runs/12_ir_grid.rst), the
  switch's enable registers on their gates' clock net, slew and hold margins
  at global route, port buffers without brackets, test_mode and scan_en
  buffered after the tree, wire figures fitted to run 09's extraction, a
  trimmed clock tree with the delay buffers of the gates' tree bypassed and
  the registers more than 25 um from their leaf buffer grouped under a
  buffer each, the constraints read after the wire estimates at the tree and at
  global route, and an ECO stage on the routed database that times with the
  sign-off's order of reading and takes hold, setup and slew misses by
  threshold-voltage swaps.
- The cause of run 11's hold misses at the input ports: the port budgets'
  reference register is picked when the constraints are read, and the flow
  read them before its wires (runs/12_closure.rst).
- scan_shift constraints by cause: resets held inactive, each interface timed
  against its own tree, hold exceptions on the functional crossings with an
  assertion in the shift simulation (SE high at every scan-cell edge, and
  every crossing register a scan cell).
- Hand-off views per mode and corner, a checked LEF abstract, a comparison of
  the views against flat timing, and doc/integration.rst.
- The rate switch on the final netlist with SDF at SS and FF.
- Clock-pin slew (run 16): the four registers at 82.7 ps in run 14 hung on a
  leaf that detailed routing built 116 um long, where global route had
  estimated 33.4 ps; the tree stage now puts the registers more than 25 um
  from their leaf buffer under a buffer of their own, and the worst clock
  pin reads 53.4 ps (runs/15_clock_layers.rst, runs/16_far_groups.rst).
- ck_core insertion and skew (run 17): the tree's BUFx24 became BUFx16f,
  which are faster at the tree's loads (latest register 362.6 to 343.2 ps),
  and the ECO stage slows the clock buffers and gates of the earliest
  registers a threshold flavour step at a time under setup, hold, slew and
  latest-arrival guards (skew 96.7 to 76.0 ps, 362 steps). The same run found
  that the ECO stage's swaps had skipped every cell with brackets in its name
  (runs/17_balanced_tree.rst).
- The selector's Murphi model follows the RTL; mutant 90 is proved
  equivalent by a committed proof (`make proofs`).

Figures come from run 23 (runs/23_core_margin.rst: `make signoff` of a
clean checkout of 78b6d46, the ECO stage and GDS again at de54744, sign-off
at 6eba9ef and 521091c on the same build) unless the table names another run.

## RTL freeze

The RTL was frozen at b0496aa with WINDOW_DEPTH 32 (61,996 synthesized cells
with 10,630 flip-flops). At 53% starting utilization the outline is a die of
128.682 x 179.550 um (1.40 to 1). The core inside it is sized by the
floorplan from the current synthesis at 53%, by an equal margin of at least
1.08 um in steps of 0.54 um (run 23: 2.16 um, a core of 124.362 x
175.230 um). doc/plan.rst gives the derivation. One change has been made since, for review
finding DR-17, with its reason in runs/11_dr17_wire_rc.rst; it synthesizes
to 60,292 cells with 10,635 flip-flops. The
scheduler mends of run 22 (20d3526) are the second change, with their reasons
and tests in runs/22_scheduler_mends.rst; the RTL now synthesizes to 59,547
cells with 10,637 flip-flops, which starts at 53.0% of run 23's core.

## Targets and results

Each figure names the run (runs/) and commit that gave it. Timing figures
rest on the SRAMs' typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 937.5 MHz (1.0667 ns) at SS with 5% OCV, 3% setup uncertainty | full_rate setup +25.66 ps at SS, +197.97 at TT, +266.10 at FF on extracted wires; met in every mode and corner (run 22: +26.81 at SS) | run 23 sign-off, 6eba9ef and 521091c |
| low rate | 468.75 MHz | setup met at SS, TT and FF (+229.76 ps at SS; scan_shift the same) | run 23 sign-off |
| hold | 8 ps uncertainty, at SS and FF | met in every mode: +4.37 ps at FF, +19.31 ps at SS, +11.12 ps at TT (run 22: +5.29 at FF) | run 23 sign-off |
| routing, DRC, LVS | no fault | router 0 after 7 passes in 1 h 31 min on 12 threads (peak 29.5 GB); sign-off routing, DRC and LVS pass | run 23 |
| placed cells | about 62,000 synthesized, 66,500 placed (plan corrected from the first estimate of 50,000) | 59,547 synthesized, 67,286 placed | run 23 sign-off, check_vt.py |
| SLVT share | at most 25% of cells | 10.7% of 67,286 | run 23, check_vt.py |
| starting utilization | 53% | 53.0% of a core of 124.362 x 175.230 um sized from synthesis in the frozen die (run 22: 51.4% of the frozen core) | run 23, check_floorplan.py; CI at 78b6d46 |
| outline | die 128.682 x 179.550 um, fixed at RTL freeze | 128.682 x 179.550 um (23,104.9 um2) | run 23 sign-off (goals) |
| ck_core skew | at most 80 ps | 71.8 ps at SS in full_rate and low_rate, extracted (run 22: 82.7, a miss) | run 23, check_clock.tcl |
| ck_core insertion | at most 350 ps | 332.9 ps (full_rate) and 330.7 ps (low_rate) at SS, extracted (run 22: 337.0 and 333.0) | run 23, check_clock.tcl |
| clock-pin slew | at most 60 ps | 40.4 ps at TT, u_channel1.u_window.g_entry[26].entry_row[11]; 0 of 10,637 pins over (run 22: 52.9) | run 23 sign-off |
| port skew | ck_core port registers within 5% of the period (53.3 ps) of the mean | 42.9 ps at SS (u_channel1.u_req_ingress.queue_write_data[10]); hclk 5.9 ps | run 23 sign-off |
| static IR drop | at most 3% per rail | 1.05% VDD (7.4 mV), 0.94% VSS (6.6 mV), estimate | run 23 sign-off |
| power | reported | 99.5 mW at TT with the bench's activity, 81.5 mW of it the SRAMs' stated figure, 7.0 mW the clock network (estimate) | run 23 sign-off |
| throughput | at least 64 bytes per cycle | 64.0 on the streaming window, 18.7 on mixed traffic | run 23 sign-off (bench) |
| row-hit read latency | at most 6 cycles | 5 | run 23 sign-off (bench) |
| rate switch, RTL | no ck_core pulse under 533 ps, nothing lost or reordered | pass, 969 and 969 requests, with a core reset inside a sequence | 6b98bcb, tests/run_rate_switch.py (CI); final netlist without delays: pass, run 23 |
| rate switch, final netlist with SDF | as above | nothing lost, duplicated or reordered at SS and FF (0 checker errors); every full-rate low phase under 533 ps, 0.525 ns at the switch output and 0.505 ns at the far register at SS, 0.530 and 0.523 ns at FF (miss, duty-cycle distortion of the clock path, as on every netlist since release 1.3) | run 23 database at de54744, the commands of make rate-switch-delays |
| scan shift | every chain shifts | 16 chains, no error | run 23, tests/scan_shift |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor (90) is proved equivalent (`make proofs`) | run 23 sign-off |
| coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | run 23 sign-off |
| gate simulation, equivalence | pass | gatesim, equiv and rtl pass on the final netlist | run 23 sign-off |
| sign-off | SIGNOFF PASS in three modes at SS and FF | **SIGNOFF PASS**: 29 checks pass with --release at 521091c (record 21 of 21); 28 with --record at 6eba9ef; not applicable: frozen, antenna, rebuilt, levels, faults | run 23 |

## Documents

- doc/plan.rst: the plan, with clocking, floorplan, budgets, the cell count
  per unit and the clock insertion budget
- doc/interface.rst: ports, formats, commands, rules, registers and resets,
  for verification
- doc/integration.rst: what chip integration needs to place and time the block
- doc/design_review.rst: review findings and what covers each
- doc/models.rst: the Murphi models of the scheduling protocol
- runs/: the table of runs and a record of each run that decided something

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run signoff/pinyon_sched.toml
--only lock,design,bench,mutants,coverage`, the rate switch on the RTL, the
flow through global placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database. `make ci THREADS=2` with an
empty HOME on a clean worktree of 78b6d46: 7 passed, 0 failed. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | scan stitching, the clock tree, global and detailed route, the ECO stage on the routed database, the GDS |
| `make handoff` | GDS, LEF abstract, Liberty per mode at SS, TT and FF, netlists with and without physical cells, SPEF per corner, the SDC of each mode, and the views against flat timing |
| `make signoff` | every level from the checkout, the whole sign-off run and the project's own checks |
| `make rate-switch`, `make rate-switch-delays` | the rate switch on the RTL; on the final netlist with SDF at SS and FF |
| `make proofs` | the proof that mutant 90 is equivalent |
| `make ir-estimate` | the SRAMs' share of the static drop on the power grid before placement, the estimate behind the grid over the SRAMs |
| `make pictures` | placement by unit, global-route congestion and the clock tree of the final database |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if it is missing) |
| `make bench` | the testbench on the RTL through signoff |
| `make xcheck` | the four-state Icarus simulation after reset |

Builds go to `build/`, which may be a link to a cache folder.

## Scripts run by hand

These ran on an earlier layout and are kept outside the build and CI. Each
runs from a checkout of the commit named, with that run's build.

| script | what it does | run, commit |
|---|---|---|
| scripts/clock_whatif.tcl, scripts/clock_buffers.tcl | ck_core insertion, skew, the rise-to-fall spread over the registers and clock-pin slew on a routed database with extracted wires, with or without a swap of the tree's cells | run 20 on run 18's database, 337b703 |
| scripts/spef_pair.py, scripts/dcd_spread.py | a SPEF with each tree buffer split into an inverter pair; the spread of the rise-to-fall difference by driver at SS and FF | run 20 on run 18's database, 337b703 |
| scripts/rc_correlation.tcl, scripts/rc_correlation.py | the flow's wire estimates against extraction, and the fit behind flow/wire_rc.tcl | run 10 on run 09's database, bb1fc0f |
| scripts/path_excerpts.py | the worst setup and hold paths of a sign-off run as reST | run 09, 8f22221 |
| tests/tool/vt_swap_crash.tcl | the smallest case of the tool: row on OpenROAD setup repair | any routed database; last on run 23's, see Open items |

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, SymbiYosys,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest (installed by
`.ci/run` from PyPI), and rumur for `make model`. The only kit is ASAP7 from
`$FLOW_HOME/platforms/asap7`, of which no file is copied here.

Of the statement of work's own checks, flat timing across a hierarchy does
not apply: the block is one flat level.

## Open items

Every check that needs a routed database or the final netlist stands in
signoff/pending with its reason and latest figure, and so do the project's
own targets that are missed or not yet measured on the routed design.

| item | state |
|---|---|
| rate switch with delays | every full-rate low phase of ck_core is under 533 ps on the final netlists, from the rise and fall delays of the clock path; nothing is lost, duplicated or reordered, and the switch itself adds no shorter pulse. Run 23's netlist, simulated to its end with the cells' random start values and the SRAMs' read delay: 817 low phases at SS, 0.525 ns at the switch output and 0.505 ns at the far register, and 818 at FF, 0.530 and 0.523 ns, with 0 checker errors at both (runs/23_core_margin.rst). Release 1.3's netlist read 0.525 ns at the switch output and 0.506 ns at the latest ungated flip-flop at SS, 0.529 and 0.523 ns at FF (runs 17, 18 and 21). Every non-inverting cell of the path delays a falling edge 2 to 5 ps more than a rising one at SS, and the sum spreads over the registers by about 10 ps at SS and 9 ps at FF, so no correction at the root meets the bench's 2.0 ps (0.5313 ns against 0.5333 ns) at the switch output and every register. Three different attempts missed: the BUFx16f tree (run 17, +5 ps at the far flip-flop at SS); the switch as two levels of NAND2, timed on run 17's wires (the error turns to the high phases: -9.8 ps at the switch output, -1.9 to +8.1 ps over the registers) and built (run 19, stopped after its tree stage read 356.3 ps of insertion from a different placement); and the tree as inverter pairs, timed on run 18's wires (run 20: with each pair sized to its load, the registers without a clock gate come within 4.0 ps at SS and 4.2 ps at FF, but those behind the clock gates spread the whole to 7.3 ps at best against the bench's 4.0, and insertion rises to 372 to 412 ps against 350). Not tried: clock gates sized for the pairs, and a tree of fewer levels (runs/17_balanced_tree.rst, runs/19_nand_switch.rst, runs/20_inverter_tree.rst) |
| tool: OpenROAD setup repair | the VT swap move crashes repair_timing (signal 11 in RepairSetup::setupMoveSequence) on a routed database with the SS views alone and no parasitics; tried again on run 11's routed database during run 12, on run 12's during run 13, on run 14's during run 15, on run 17's after run 17 and again while run 18 ran, on run 18's with run 20, on run 22's, and on run 23's, it still crashes on the installed OpenROAD 26Q2 (tests/tool/vt_swap_crash.tcl, exit 139, signal 11 in RepairSetup::setupMoveSequence after the first report of worst slack, +156.31 ps on run 17's database, +171.37 ps on run 22's, +151.80 ps on run 23's). An upstream change to the setup-repair move generators (OpenROAD pull request 11215, a stale endpoint path dereferenced after an earlier move commits) may be the same fault; it is not in the installed build and was not tried. `-skip_vt_swap -skip_crit_vt_swap` avoids it, and the ECO stage swaps thresholds by its own script |
| ECO patch route | a patch route of 64 changed nets on run 11's database covered the whole die in its first pass and left 662 faults (runs/12_closure.rst), and one of a single delay buffer on run 22's database was at 10% of its first pass after five minutes on four threads and was stopped (runs/23_core_margin.rst), so the ECO stage makes route-free changes only |
| scan capture mask (DR-25) | the first stage of u_system_reset_sync captures a ck_hi register that is on no chain |
| hresetn during a transfer from a master that breaks AHB-Lite | a master that drives NONSEQ while hresetn is low gets that transfer performed after the reset, with wait states; the specification requires IDLE during reset, as AHB-Lite does |
| synthesis merges cfg1 into cfg0 | both channel copies of the timing set load the same value on the same enable, so one register serves both |
| bench weaknesses | tCKESR is counted approximately across a clock change; a core reset with hclk stopped is covered at full rate (ready only, after 400 cycles) and at low rate (every cycle: no ready, no command, the rate kept; the first command no earlier than the startup wait after hclk runs again), and not in self-refresh, where a rate sequence, which needs hclk, is under way; CI runs one seed; the PRE check credits a close request to any aged miss that could explain it, so a PRE over a waiting hit that a wrongly raised close request causes is caught only where no aged miss waits (case B of the close test is caught by the wait bound instead); requests held by a write without its line count their wait from the line's arrival; the older-hit test reaches window slot 24 only because the window takes the lowest free slot, which the bench cannot see; the message of the hclk-stopped check in the resets test prints as a number under Verilator 5.046 (the check itself fails correctly); one run may name several tests, since the sign-off allows 12 bench runs; the rate switch with delays starts every cell of the netlist at a random value, which would hide a register of the netlist without a reset (the four-state reset check runs on the RTL), and no search was made for other registers whose reset reaches them only through their own output, as u_rate_ctrl.slice_rate_lo's does |
| hold margin at FF | +4.37 ps at FF in run 23, on the scan path that the launch-side step mended (run 22: +5.29, runs 17, 18 and 21: +5.67, run 16: +2.03): the ECO stage repairs only misses, to a target of 2 ps, and flat timing at a parent has been seen to read hold inside a block 4 to 6 ps worse than the block alone ('signoff help closing'), so the parent should time the block's boundary flat (doc/integration.rst). A 10 ps hold margin for the ECO stage's threshold-voltage swaps, tried on run 18's database, reached only +5.99 ps, so more margin needs delay buffers and a patch route (runs/21_one_invocation.rst) |
| ck_core port skew | 42.9 ps at SS in run 23 against 53.3 (run 22: 33.4, run 17: 38.1, run 14: 28.8): the farthest port register is u_channel1.u_req_ingress.queue_write_data[10], a late one |
| view models | the Liberty views carry no OCV and no earliest clock-to-output, so hold on block outputs must be timed flat (doc/integration.rst) |
| noticed, not changed | in the cycle after an ACT the activated entry is not yet an older hit for other entries, so a younger aged miss to another open bank can raise a close request for one cycle (no test has shown a PRE from it); the ECO session reads setup -825.73 ps at SS after its slew swap where the sign-off reads +25.66 ps (runs 21 to 23), so its own setup guard after that point is weak |

## Releases

| version | commit | run | verdict | open |
|---|---|---|---|---|
| 1.5 (tag v1.5) | 521091c | run 23: `make signoff THREADS=12` from a clean checkout of 78b6d46 with an empty build folder (the core sized from synthesis), stopped in its sign-off after one hold miss; `make eco gds THREADS=12` at de54744 on the same build (the launch-side hold step); `signoff run --record` at 6eba9ef and `signoff run --release` at 521091c on that build | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.4 (tag v1.4) | 5e59666 | run 22: `make signoff THREADS=12` from a clean checkout of 20d3526 with an empty build folder (the scheduler mends), then `signoff run --record` at 84623b7 and `signoff run --release` at 5e59666 on the same build, with the bench that tests the mends | **SIGNOFF PASS**, 29 checks | own checks: ck_core skew 82.7 ps against 80, starting utilization 51.4%, the rate switch with routed delays (at SS unfinished, phy_rate_lo unknown) |
| 1.3 (tag v1.3) | cd9c02f | run 18: `make signoff THREADS=14` from a clean checkout with an empty build folder (started at 35c3fcb, stopped in global route and started again at d1e2c2e with the same flow inputs), then `signoff run --release` at cd9c02f on the same build; DEF and netlists byte for byte release 1.2's | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.2 (tag v1.2) | 2dc1d14 | run 17: `make route THREADS=14` at 0d2b0a2 (synthesis to scan stitching taken by content from run 16; the tree stage and both routes redone), `make signoff THREADS=14` at 124e439 on that build (the ECO stage and all after it redone), then `signoff run` at e656723 (record renewed) and `signoff run --release` at 2dc1d14 (clock_insertion pending row removed) on the same build | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.1 (tag v1.1) | a27b072 | run 16: `make signoff THREADS=14` at d5e8f55 (synthesis to scan stitching taken by content from run 13; the tree stage and all after it redone), then `signoff run` at a27b072 on the same build with the stale clocks row removed from the pending list | **SIGNOFF PASS**, 29 checks | own checks: ck_core insertion 362.6 ps and skew 97.2 ps against 350 and 80, the rate switch with routed delays (short full-rate low phases) |
| 1.0 (tag v1.0) | 9f5f082 | run 14: `make signoff THREADS=14` at 9f5f082 on the build of run 13, a `make signoff` from a clean checkout of a0a3ee9 with an empty build folder; stages whose inputs were unchanged (synthesis to detailed route) were taken from run 13, the ECO stage and all after it were redone | SIGNOFF OPEN, not signed off: 28 checks pass, clocks open | clocks (four clock pins at 82.7 ps against 60); own checks: ck_core insertion 360.6 ps and skew 94.7 ps against 350 and 80, the rate switch with routed delays (short full-rate low phases) |

Release 1.5 is run 23's layout of the mended RTL. It passes sign-off (SIGNOFF
PASS) and is not signed off, since the rate switch with routed delays misses;
its own checks otherwise pass, and `make ci THREADS=2` on a clean worktree of
78b6d46 passed 7 of 7. Release 1.4 (run 22) passed sign-off with ck_core skew
and the starting utilization missed and the rate switch with delays
unfinished.

Release 1.3 is release 1.2's design rebuilt by `make signoff` from a clean
checkout (run 18, stopped once in global route and started again in the same
checkout). It passes sign-off (SIGNOFF PASS) and is not signed
off, since the rate switch with routed delays misses; `make ci THREADS=4` on a
clean worktree of cd9c02f: 7 passed, 0 failed. Release 1.2 passes sign-off
(SIGNOFF PASS) and is not signed off, since the rate switch with routed delays
misses. Each is handed over with its
views (`make handoff`), the records in runs/ (17_balanced_tree.rst,
18_clean_checkout.rst) and the one
pending row of the project's own checks in signoff/pending (the rate switch
with routed delays), with its best figure and cause; that row is not part of
the sign-off command's checks. The plain `signoff run` at e656723 and `signoff run --release`
at 2dc1d14 ran on the same build. Local `make ci THREADS=4` on a clean
worktree of e656723: 7 passed, 0 failed. Each tag points at the commit whose
sign-off passed; the records that describe it came after. Release 1.1 (run
16) passed sign-off with ck_core insertion and skew missed; release 1.0 did not
(SIGNOFF OPEN, four clock pins).
