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

![routed layout](runs/routed.png)

The design is **not signed off**. The frozen RTL is routed to GDS (run 09)
and the whole sign-off has run on it in full_rate, low_rate and scan_shift
at SS and FF (TT for power): it ends SIGNOFF OPEN, every miss on the pending
list. Setup misses 937.5 MHz by 71.9 ps at SS on extracted wires, hold
misses at FF and in scan_shift, and the routing, DRC, LVS, power, IR,
parasitics, clock-slew and electrical checks have open items (see the table
and Open items).

## Status

Closed: the trial netlist (the specification, review table, reference and
Murphi models, full RTL, self-checking bench, mode constraints and the flow
through placement).

Open: the first full pass. Scan (16 chains), the clock tree, routing to GDS,
the hand-off views, the whole sign-off in every mode and corner, the
project's own checks on the final netlist, coverage in CI and RTL freeze
have landed; the misses that they show are open. Figures come from run 09
(runs/09_route_scan_en.rst) at commit 5869366 unless the table says
otherwise.

## RTL freeze

The RTL is frozen at b0496aa with WINDOW_DEPTH 32: 61,996 synthesized cells
with 10,630 flip-flops. At 53% starting utilization the outline is a die of
128.682 x 179.550 um and a core of 126.522 x 177.390 um (1.40 to 1). doc/plan.rst
gives the derivation. A later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Targets and results

Each figure names the run (runs/) and commit that gave it. Timing figures
rest on the SRAMs' typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 937.5 MHz (1.0667 ns) at SS with 5% OCV, 3% setup uncertainty | full_rate setup -71.9 ps at SS on extracted wires (122 endpoints); +6.94 ps had been estimated at global route | run 09 sign-off, 5869366 |
| low rate | 468.75 MHz | setup met at SS and FF | run 09 sign-off |
| hold | 8 ps uncertainty, at SS and FF | -8.5 ps at FF in full_rate and low_rate (5 endpoints, on a net without parasitics); scan_shift -106 ps at SS (155 endpoints) | run 09 sign-off |
| routing, DRC, LVS | no fault | router 0 after 12 passes; sign-off routing, DRC (47 of 234 windows) and LVS pass all items | run 09 sign-off, 5869366 |
| placed cells | about 50,000 | 61,996 synthesized at WINDOW_DEPTH 32, 66,475 placed with taps, tree, hold and scan_en buffers | run 08, run 09 |
| SLVT share | at most 25% of cells | 11.1% of 66,475 | run 09, check_vt.py |
| starting utilization | 53% | 52.9% | run 08 |
| outline | 1.4 to 1, height to width | die 128.682 x 179.550 um, core 126.522 x 177.390 um | run 08 |
| ck_core skew | at most 80 ps | 58.8 ps at SS in full_rate and low_rate, extracted | run 09, check_clock.tcl |
| ck_core insertion | at most 350 ps | 380.3 ps (full_rate) and 377.8 ps (low_rate) at SS, extracted (miss) | run 09, check_clock.tcl |
| static IR drop | at most 3% per rail | not measured: the power run stops on the port buffers' bracket names | run 09 sign-off |
| throughput | at least 64 bytes per cycle | 64.0 on the streaming window, 18.7 on mixed traffic | run 09 sign-off (bench) |
| row-hit read latency | at most 6 cycles | 5 | run 09 sign-off (bench) |
| rate switch | no ck_core pulse under 533 ps, nothing lost or reordered | shortest pulse 0.533 ns, 1,000 of 1,000 requests in order on each channel, on the RTL and on the final netlist (Liberty functions, no delays) | run 09, tests/run_rate_switch.py |
| scan shift | every chain shifts | 16 chains, 200 bits each, no error, on the final netlist (Liberty functions, no delays) | run 09, tests/scan_shift |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | run 09 sign-off |
| coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches | run 09 sign-off |
| gate simulation, equivalence | pass | gatesim, equiv and rtl pass on the final netlist | run 09 sign-off |
| sign-off | SIGNOFF PASS in three modes at SS and FF | SIGNOFF FAIL: routing, drc and lvs only on pending rows left from before the route (removed); open: power, ir, parasitics, slack, clocks, electrical; runs/signoff.csv from that run | run 09, 5869366 |

## Documents

- doc/plan.rst: the plan, with clocking, floorplan and budgets
- doc/interface.rst: ports, formats, commands, rules and registers, for verification
- doc/design_review.rst: review findings and what covers each
- doc/models.rst: the Murphi models of the scheduling protocol
- runs/: the table of runs and a record of each run that decided something

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run signoff/pinyon_sched.toml
--only lock,design,bench,mutants,coverage`, the flow through global placement
with its constraint and floorplan checks, and `signoff run --early` on the
placed database. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | scan stitching, the clock tree, global and detailed route, the ECO stage on the routed database, the GDS |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF (one corner a session), netlist, SPEF and the SDC of each mode |
| `make signoff` | every level from the checkout, the whole sign-off run and the project's own checks |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if it is missing) |
| `make bench` | the testbench on the RTL through signoff |
| `make rate-switch` | the rate-switch simulation on the RTL |
| `make xcheck` | the four-state Icarus simulation after reset |

Builds go to `build/`, which may be a link to a cache folder.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3.11 with pytest (installed by `.ci/run`
from PyPI), and rumur for `make model`. The only kit is ASAP7 from
`$FLOW_HOME/platforms/asap7`, of which no file is copied here.

## Open items

Every check that needs a routed database or the final netlist stands in
signoff/pending with its reason and latest figure, and so do the project's
own targets that are missed or not yet measured on the routed design.

| item | state |
|---|---|
| setup and hold | full_rate -71.9 ps at SS; hold at FF and in scan_shift (see table). The ECO repair does not run on the routed database (RSZ-0074, a crash in its VT swap, 2.6 million router faults on the patch; runs/09_route_scan_en.rst), so it is off behind ECO_REPAIR |
| power, IR, parasitics | the port buffers are named scan_in[N]_buffer; with the brackets, 32 nets lose their parasitics and the power run stops |
| test_mode | held by case analysis in every mode, so no repair buffered it: the clock gates' SE pins see up to 1.59 ns of slew (electrical) |
| clock-pin slew | 62.1 ps at TT on 2 of 10,632 pins against 60 |
| ck_core insertion | 380.3 ps from the ck_hi pin at SS against 350 ps on extracted wires (run 09). The switch, the test mux and a port buffer take about 130 ps before the root, and the tree about seven buffer levels plus a clock gate (run 07) |
| cell count | 61,996 synthesized cells at the smallest WINDOW_DEPTH, about a quarter above the planned 50,000 before taps and buffers |
| tool: OpenROAD setup repair | the VT swap move crashes repair_timing after the tree (signal 11 in RepairSetup::setupMoveSequence), so the route and ECO stages repair without it |
| core reset alone at low rate or inside a rate sequence (DR-17) | not fixed: the rate and self-refresh state are cleared with the ck_core domain |
| hresetn during a transfer from a master that breaks AHB-Lite | a master that drives NONSEQ while hresetn is low gets that transfer performed after the reset, with wait states; the specification now requires IDLE during reset, as AHB-Lite does |
| Murphi selector model | it checks the oldest-entry rule for the aged close request, while the RTL raises it for an aged miss with no older hit in the channel, and it models the bank state without the RTL's one-cycle-late update |
| bench cases | some timing sets of the random and fast cases have tWR not above WL, which the specification requires of software |
| surviving mutant 90 | the saturation of the direction wait counter: other_wait plus hold_count never exceeds 255 and a wait of 255 always forces the direction change, so no input reaches it (proved by k-induction on a copy of the selector, outside the repository) |
| synthesis merges cfg1 into cfg0 | both channel copies of the timing set load the same value on the same enable, so one register serves both |
| CI time | the last landing's CI took 1,165 s, within 20 minutes |
