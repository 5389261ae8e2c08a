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

![placement by unit, run 24](runs/24_placement.png)

The picture is run 24's final database with the power straps hidden: the 10
SRAMs in blue, each channel's window, selector, ingress and command encoder,
the AHB block and the clock switch in colour (scripts/pictures.tcl; the
congestion map and the clock tree are beside it in runs/).

Sign-off passes, but the design is **not signed off**. Run 24 lays out the
current RTL (a45752e: the older row hit counts only an entry free to issue,
and the startup PREA after a core reset also waits the ACT and column
spacings): `make handoff THREADS=12` from a clean checkout of a45752e with an
empty build folder, then `signoff run --record` at 0f97c99 on the same build
and `signoff run --release` at b7b4d47 with the renewed record, both SIGNOFF
PASS (release 1.6). Setup and hold are met in full_rate, low_rate and
scan_shift at SS, TT and FF, and the project's own checks pass (ck_core skew
76.0 ps, insertion 345.6 ps, starting utilization 53.0%) but one. The statement of
work counts a design as signed off when one `make signoff` from a clean
checkout gives SIGNOFF PASS and the project's own checks pass, and accepts
the work when the switch simulation passes. The rate switch with routed
delays misses (see Open items): nothing is lost or reordered, but every
full-rate low phase of ck_core is shorter than 533 ps, as on every netlist
since release 1.3, after three different attempts.

## Status

Closed: the trial netlist, the first full pass (run 09), closure (run 21:
SIGNOFF PASS in every mode at SS and FF from one `make signoff` of a clean
checkout), the scheduler mends at the ports with their bench tests (runs 22
and 23), the core sized from synthesis inside the frozen die (run 23), and
the hold behind a forced refresh stated in the interface reference as the
design behaves (c04c3de).

Landed, with its run: the older-hit rule and the startup spacings (9e0c21f,
a45752e), with bench tests that fail on release 1.5's RTL and pass on the
current one (lineless_hit, reset_spacing; 0f97c99), the interface reference,
the model notes and the Murphi selector model stated for them (a83ff2f),
laid out and passing sign-off in every mode and corner (run 24).

Bench only, no layout (ee6487a, runs/bench_short_timing.rst): the checker
judges every timing rule by the value the block acts on (a field of 0 as 1,
tRP, tRCD, tRRD and tRFCpb below 2 as 2), holds every PRE to the larger of
tRAS and 6 cycles after its bank's ACT and the startup PREA after a core
reset in self-refresh to tXS + 1 cycles after the SRX, and the test
short_timing drives tRAS below 6 and a set of zeros. Two one-line faults in
bank_state and config_sync that passed the bench before now fail it; the
current RTL passes all 18 runs.

Open: the rate switch with routed delays (short full-rate low phases from the
clock path's duty-cycle distortion, after three different attempts in runs
17, 19 and 20), so the design is not signed off; the tool: row on OpenROAD
setup repair.

Layout figures come from run 24 (runs/24_older_hit.rst: `make handoff` of a
clean checkout of a45752e, sign-off at 0f97c99 and b7b4d47 on the same
build) unless the table names another run.

## RTL freeze

The RTL was frozen at b0496aa with WINDOW_DEPTH 32 (61,996 synthesized cells
with 10,630 flip-flops). At 53% starting utilization the outline is a die of
128.682 x 179.550 um (1.40 to 1). The core inside it is sized by the
floorplan from the current synthesis at 53%, by an equal margin of at least
1.08 um in steps of 0.54 um (run 24: 2.16 um, a core of 124.362 x
175.230 um). doc/plan.rst gives the derivation. Three changes have been made
since, each with its reasons and tests in runs/: the scope of the core reset
(DR-17, runs/11_dr17_wire_rc.rst), the scheduler mends at the ports
(20d3526, runs/22_scheduler_mends.rst; 59,547 cells, 53.0% in run 23), and
the older-hit rule with the startup spacings (9e0c21f and a45752e,
runs/24_older_hit.rst). The current RTL synthesizes to 59,666 cells with
10,637 flip-flops, which start at 53.0% of the core (run 24).

## Targets and results

Each figure names the run (runs/) and commit that gave it. Timing figures
rest on the SRAMs' typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 937.5 MHz (1.0667 ns) at SS with 5% OCV, 3% setup uncertainty | full_rate setup +26.86 ps at SS, +201.94 at TT, +285.47 at FF on extracted wires; met in every mode and corner | run 24 sign-off, 0f97c99 and b7b4d47 |
| low rate | 468.75 MHz | setup met at SS, TT and FF (+228.57 ps at SS; scan_shift the same) | run 24 sign-off |
| hold | 8 ps uncertainty, at SS and FF | met in every mode: +3.00 ps at FF, +13.15 ps at SS (scan_shift +17.83), +9.14 ps at TT | run 24 sign-off |
| routing, DRC, LVS | no fault | router 0 after 10 passes in 1 h 12 min on 12 threads (peak 29.8 GB); sign-off routing, DRC and LVS pass | run 24 |
| placed cells | about 62,000 synthesized, 66,500 placed (plan corrected from the first estimate of 50,000) | 59,666 synthesized, 67,671 placed | run 24 sign-off |
| SLVT share | at most 25% of cells | 10.9% of 67,671 | run 24, check_vt.py |
| starting utilization | 53% | 53.0% of a core of 124.362 x 175.230 um sized from synthesis in the frozen die | run 24, check_floorplan.py; CI at ee6487a |
| outline | die 128.682 x 179.550 um, fixed at RTL freeze | 128.682 x 179.550 um (23,104.9 um2) | run 24 sign-off (goals) |
| ck_core skew | at most 80 ps | 76.0 ps at SS in full_rate and low_rate, extracted | run 24, check_clock.tcl |
| ck_core insertion | at most 350 ps | 345.6 ps (full_rate) and 342.5 ps (low_rate) at SS, extracted | run 24, check_clock.tcl |
| clock-pin slew | at most 60 ps | 49.7 ps at TT, u_channel1.u_window.g_entry[0].entry_row[1]; 0 of 10,637 pins over | run 24 sign-off |
| port skew | ck_core port registers within 5% of the period (53.3 ps) of the mean | 51.7 ps at SS (u_channel1.u_req_ingress.queue_write_data[4]); hclk 6.0 ps | run 24 sign-off |
| static IR drop | at most 3% per rail | 1.05% VDD (7.4 mV), 0.94% VSS (6.6 mV), estimate | run 24 sign-off |
| power | reported | 99.3 mW at TT with the bench's activity, 81.5 mW of it the SRAMs' stated figure, 6.8 mW the clock network (estimate) | run 24 sign-off |
| throughput | at least 64 bytes per cycle | 64.0 on the streaming window, 18.7 on mixed traffic | run 24 sign-off (bench) |
| row-hit read latency | at most 6 cycles | 5 | run 24 sign-off (bench) |
| rate switch, RTL | no ck_core pulse under 533 ps, nothing lost or reordered | pass, 969 and 969 requests, with a core reset inside a sequence | CI at ee6487a, tests/run_rate_switch.py; final netlist without delays: pass, 969 and 969, run 24 |
| rate switch, final netlist with SDF | as above | nothing lost, duplicated or reordered at SS and FF (0 checker errors); every full-rate low phase under 533 ps, 0.527 ns at the switch output and 0.508 ns at the far register at SS, 0.529 and 0.522 ns at FF (miss, duty-cycle distortion of the clock path, as on every netlist since release 1.3) | run 24 database, the commands of make rate-switch-delays |
| scan shift | every chain shifts | 16 chains, no error | run 24, tests/scan_shift |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor (90) is proved equivalent (`make proofs`, passing at a45752e) | run 24 sign-off |
| coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | run 24 sign-off |
| gate simulation, equivalence | pass | gatesim (the 12 bench runs on the synthesized and the final netlist from four starts each), equiv and rtl pass | run 24 sign-off |
| sign-off | SIGNOFF PASS in three modes at SS and FF | **SIGNOFF PASS**: 29 checks pass with --release at b7b4d47 (record 21 of 21); 28 with --record at 0f97c99; not applicable: frozen, antenna, rebuilt, levels, faults | run 24 |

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
`signoff run --early` on the placed database. `.ci/run` (`make ci THREADS=8`)
with an empty HOME on a clean worktree of ee6487a: 7 passed, 0 failed
(29 min 50 s; mutants 30 of 30 and 19 of 20, coverage 98.9% of lines and
98.0% of branches).
Other targets:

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
| tests/tool/vt_swap_crash.tcl | the smallest case of the tool: row on OpenROAD setup repair | any routed database (CASE_DB names it); last on run 24's detailed-route database at 0f97c99, see Open items |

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
| rate switch with routed delays (signoff/pending rate_switch_delays) | every full-rate low phase of ck_core is under 533 ps on the final netlists, from the rise and fall delays of the clock path; nothing is lost, duplicated or reordered, and the switch itself adds no shorter pulse. Run 24's netlist: 817 low phases at SS, 0.527 ns at the switch output and 0.508 ns at the far register, and 818 at FF, 0.529 and 0.522 ns, with 0 checker errors at both (runs/24_older_hit.rst); run 23's read 0.525 and 0.505 ns at SS. Every non-inverting cell of the path delays a falling edge 2 to 5 ps more than a rising one at SS, and the sum spreads over the registers by about 10 ps at SS and 9 ps at FF, so no correction at the root meets the bench's 2.0 ps at the switch output and every register. Three different attempts missed: the BUFx16f tree (run 17), the switch as two levels of NAND2 (runs 17 and 19) and the tree as inverter pairs (run 20). Not tried: clock gates sized for the pairs, and a tree of fewer levels (runs/17_balanced_tree.rst, runs/19_nand_switch.rst, runs/20_inverter_tree.rst) |
| tool: OpenROAD setup repair | repair_timing's VT swap move crashes (signal 11 in RepairSetup::setupMoveSequence, exit 139) on a routed database with the SS views alone and no parasitics, on the installed OpenROAD 26Q2 (tests/tool/vt_swap_crash.tcl). It was tried on every routed database since run 11's, and once more on run 24's detailed-route database (build/pinyon_sched/final/final.odb) while its ECO stage ran, where it crashed after reading worst slack +165.13 ps. An upstream change to the setup-repair move generators (OpenROAD pull request 11215) may be the same fault; it is not in the installed build. `-skip_vt_swap -skip_crit_vt_swap` avoids it, and the ECO stage swaps thresholds by its own script |
| ECO patch route | a patch route on a routed database covered the whole die in its first pass (runs/12_closure.rst, runs/23_core_margin.rst), so the ECO stage makes route-free changes only |
| scan capture mask (DR-25) | the first stage of u_system_reset_sync captures a ck_hi register that is on no chain |
| hresetn during a transfer from a master that breaks AHB-Lite | a master that drives NONSEQ while hresetn is low gets that transfer performed after the reset, with wait states; the specification requires IDLE during reset, as AHB-Lite does |
| synthesis merges cfg1 into cfg0 | both channel copies of the timing set load the same value on the same enable, so one register serves both |
| bench weaknesses | tCKESR is counted approximately across a clock change; a core reset with hclk stopped is covered at full rate (ready only, after 400 cycles) and at low rate, and not in self-refresh; CI runs one seed; the PRE check credits a close request to any aged miss that could explain it, so a PRE over a waiting hit that a wrongly raised close request causes is caught only where no aged miss waits; requests held by a write without its line count their wait from the line's arrival; the older-hit test reaches window slot 24 only because the window takes the lowest free slot, which the bench cannot see; the message of the hclk-stopped check in the resets test prints as a number under Verilator 5.046 (the check itself fails correctly); one run may name several tests, since the sign-off allows 12 bench runs; commands that reach the pins in the first cycles of a core reset are recorded by the checker, but their own timing rules are not checked; lineless_hit at low rate passes on release 1.5's RTL too, and its case B missed the wait bound there by only 135 cycles (4,231 against 4,096); the tCCD_S case of reset_spacing sets tCCD_S above tCCD_L, which the interface allows and no DRAM has; the Murphi selector model cannot reach an older hit held behind a write without its line; the policy fields (miss_age, dir_wait, dir_hold, write_high, write_low) are judged as written, since the interface reference gives them no floor; after the SRX of a rate sequence tXS 0 lets a channel start scheduling one cycle sooner than tXS 1, and the startup wait with all eleven of its fields 0 is a cycle shorter than with all 1, which the interface's lower bounds allow, so no output shows a design that keeps a field of 0 at 0 there (runs/bench_short_timing.rst); the rate switch with delays starts every cell of the netlist at a random value, which would hide a register of the netlist without a reset (the four-state reset check runs on the RTL), and no search was made for other registers whose reset reaches them only through their own output, as u_rate_ctrl.slice_rate_lo's does |
| hold margin at FF | +3.00 ps at FF in run 24, from u_channel0.u_line_ingress.line_tail[6] into the SRAM u_channel0.g_line_ram[3].u_line_ram.u_sram, whose views are typical only (run 23: +4.37 ps on a scan path): the ECO stage repairs only misses, to a target of 2 ps, and flat timing at a parent has been seen to read hold inside a block 4 to 6 ps worse than the block alone, so the parent should time the block's boundary flat (doc/integration.rst). A 10 ps hold margin for the ECO stage's threshold-voltage swaps, tried on run 18's database, reached only +5.99 ps (runs/21_one_invocation.rst) |
| ck_core port skew and insertion | met with little margin in run 24: port skew 51.7 ps at SS against 53.3 (run 23: 42.9), the farthest port register u_channel1.u_req_ingress.queue_write_data[4], a late one; insertion 345.6 ps against 350 (run 23: 332.9), after the ECO stage's 347 skew steps (runs/24_older_hit.rst) |
| view models | the Liberty views carry no OCV and no earliest clock-to-output, so hold on block outputs must be timed flat (doc/integration.rst) |
| noticed, not changed | in the cycle after an ACT the activated entry is not yet an older hit for other entries, so a younger aged miss to another open bank can raise a close request for one cycle (no test has shown a PRE from it); the ECO session reads setup -820.53 ps at SS after its slew swaps where the sign-off reads +26.86 ps (runs 21 to 24), so its own setup guard after that point is weak; global route's hold repair cannot move a direct register-to-register scan path (RSZ-0064), which the ECO stage's launch-side step takes (run 23; run 24 needed no such step); the net of u_clock_switch.u_enable_hi read 398.3 ps of slew at SS after detailed routing in run 24 and needed two flavour steps of its driver to reach 293.1 ps, against Liberty's 320, so the ECO stage's slew step leaves that register SLVT |

## Releases

| version | commit | run | verdict | open |
|---|---|---|---|---|
| 1.6 (tag v1.6) | b7b4d47 | run 24: `make handoff THREADS=12` from a clean checkout of a45752e with an empty build folder (the older-hit rule and the startup spacings), then `signoff run --record` at 0f97c99 and `signoff run --release` at b7b4d47 on that build | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.5 (tag v1.5) | 521091c | run 23: `make signoff THREADS=12` from a clean checkout of 78b6d46 with an empty build folder (the core sized from synthesis), stopped in its sign-off after one hold miss; `make eco gds THREADS=12` at de54744 on the same build (the launch-side hold step); `signoff run --record` at 6eba9ef and `signoff run --release` at 521091c on that build | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.4 (tag v1.4) | 5e59666 | run 22: `make signoff THREADS=12` from a clean checkout of 20d3526 with an empty build folder (the scheduler mends), then `signoff run --record` at 84623b7 and `signoff run --release` at 5e59666 on the same build, with the bench that tests the mends | **SIGNOFF PASS**, 29 checks | own checks: ck_core skew 82.7 ps against 80, starting utilization 51.4%, the rate switch with routed delays (at SS unfinished, phy_rate_lo unknown) |
| 1.3 (tag v1.3) | cd9c02f | run 18: `make signoff THREADS=14` from a clean checkout with an empty build folder (started at 35c3fcb, stopped in global route and started again at d1e2c2e with the same flow inputs), then `signoff run --release` at cd9c02f on the same build; DEF and netlists byte for byte release 1.2's | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.2 (tag v1.2) | 2dc1d14 | run 17: `make route THREADS=14` at 0d2b0a2 (synthesis to scan stitching taken by content from run 16; the tree stage and both routes redone), `make signoff THREADS=14` at 124e439 on that build (the ECO stage and all after it redone), then `signoff run` at e656723 (record renewed) and `signoff run --release` at 2dc1d14 (clock_insertion pending row removed) on the same build | **SIGNOFF PASS**, 29 checks | own check: the rate switch with routed delays (short full-rate low phases) |
| 1.1 (tag v1.1) | a27b072 | run 16: `make signoff THREADS=14` at d5e8f55 (synthesis to scan stitching taken by content from run 13; the tree stage and all after it redone), then `signoff run` at a27b072 on the same build with the stale clocks row removed from the pending list | **SIGNOFF PASS**, 29 checks | own checks: ck_core insertion 362.6 ps and skew 97.2 ps against 350 and 80, the rate switch with routed delays (short full-rate low phases) |
| 1.0 (tag v1.0) | 9f5f082 | run 14: `make signoff THREADS=14` at 9f5f082 on the build of run 13, a `make signoff` from a clean checkout of a0a3ee9 with an empty build folder; stages whose inputs were unchanged (synthesis to detailed route) were taken from run 13, the ECO stage and all after it were redone | SIGNOFF OPEN, not signed off: 28 checks pass, clocks open | clocks (four clock pins at 82.7 ps against 60); own checks: ck_core insertion 360.6 ps and skew 94.7 ps against 350 and 80, the rate switch with routed delays (short full-rate low phases) |

Each tag points at the commit whose sign-off passed; the records that
describe it came after. Every release from 1.2 on passes sign-off and is not
signed off, since the rate switch with routed delays misses. Each is handed
over with its views (`make handoff`), its record in runs/ and the pending
row in signoff/pending, which is not part of the sign-off command's checks.
Release 1.6 holds the current RTL.
