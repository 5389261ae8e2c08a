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

![placement by unit, run 11](runs/11_placement.png)

The picture is run 11's final database with the power straps hidden: the 10
SRAMs in blue, each channel's window, selector, ingress and command encoder,
the AHB block and the clock switch in colour (scripts/pictures.tcl; the
congestion map and the clock tree are beside it in runs/).

The design is **not signed off**. The last whole sign-off ran on run 11 (the
RTL with the DR-17 change, flow of efe29fd, database at 77d83ce) and ended
SIGNOFF FAIL: setup is met in every mode and corner, and routing, DRC, LVS,
power and parasitics pass, but the outline came out smaller than the frozen
one, hold misses by up to 6.9 ps at FF, IR drop is 3.13% against 3%, one
clock pin and 8 signal pins miss their slew limits, and ck_core insertion is
358.2 ps against 350 (see Open items).

## Status

Closed: the trial netlist, and the first full pass (run 09: the frozen RTL
routed to GDS, the whole sign-off in every mode at SS and FF).

Open: closure to SIGNOFF PASS, and the rate switch with routed delays, the
hand-off views, the integration notes and release 1.0.

Landed for closure, each with its record in runs/:

- DR-17 is fixed in the RTL (50551e2): a core reset alone keeps the rate, the
  clock switch and each channel's self-refresh state, and only a system reset
  (hresetn low during a core reset) clears them. The change was reviewed, and
  the review's findings DR-21 to DR-26 are in doc/design_review.rst. Bench
  cases cover a core reset at low rate in mid-traffic and one in each step of
  a rate sequence.
- Flow: port buffers without brackets, test_mode and scan_en buffered after
  the tree, padding of the dense cells, wire figures fitted to run 09's
  extraction with measured setup margins, a trimmed clock tree, and an ECO
  stage whose repair runs on the routed database (behind ECO_REPAIR until
  one round has finished).
- scan_shift constraints by cause: resets held inactive, each interface timed
  against its own tree, hold exceptions on the functional crossings with an
  assertion in the shift simulation.
- Hand-off views per mode and corner, a checked LEF abstract, a comparison of
  the views against flat timing, and doc/integration.rst.
- The rate switch on the final netlist with SDF at SS and FF.
- The selector's Murphi model follows the RTL; mutant 90 is proved
  equivalent by a committed proof (`make proofs`).

Figures come from run 11 (runs/11_dr17_wire_rc.rst; database at 77d83ce,
records 38c846b) unless the table names another run.

## RTL freeze

The RTL was frozen at b0496aa with WINDOW_DEPTH 32 (61,996 synthesized cells
with 10,630 flip-flops). At 53% starting utilization the outline is a die of
128.682 x 179.550 um and a core of 126.522 x 177.390 um (1.40 to 1).
doc/plan.rst gives the derivation. One change has been made since, for review
finding DR-17, with its reason in runs/11_dr17_wire_rc.rst; it synthesizes
to 60,292 cells with 10,635 flip-flops.

## Targets and results

Each figure names the run (runs/) and commit that gave it. Timing figures
rest on the SRAMs' typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 937.5 MHz (1.0667 ns) at SS with 5% OCV, 3% setup uncertainty | full_rate setup +27.35 ps at SS on extracted wires; met in every mode and corner (run 09: -71.9 ps) | run 11 sign-off |
| low rate | 468.75 MHz | setup met at SS and FF | run 11 sign-off |
| hold | 8 ps uncertainty, at SS and FF | -6.9 ps at FF (112 input-port endpoints), -1.1 ps at SS, -2.4 ps at TT; scan_shift -3.3 ps at FF (run 09: -106 ps at SS) | run 11 sign-off |
| routing, DRC, LVS | no fault | router 0 after 11 passes in 1 h 52 min; sign-off routing, DRC (47 of 234 windows) and LVS pass | run 11 sign-off |
| placed cells | about 62,000 synthesized, 66,500 placed (plan corrected from the first estimate of 50,000) | 60,292 synthesized, 65,523 placed | run 11 |
| SLVT share | at most 25% of cells | 10.8% of 65,523 | run 11, check_vt.py |
| starting utilization | 53% | 52.9% | run 11, check_floorplan.py |
| outline | die 128.682 x 179.550 um, fixed at RTL freeze | 127.602 x 177.930 um (22,704 um2): miss, the floorplan derived it from the smaller synthesis | run 11 sign-off (goals) |
| ck_core skew | at most 80 ps | 76.2 ps at SS in full_rate and low_rate, extracted | run 11, check_clock.tcl |
| ck_core insertion | at most 350 ps | 358.2 ps (full_rate) and 355.8 ps (low_rate) at SS, extracted (miss; run 09: 380.3) | run 11, check_clock.tcl |
| clock-pin slew | at most 60 ps | 68.0 ps at TT on u_clock_switch.u_enable_hi/CLK alone (miss) | run 11 sign-off |
| static IR drop | at most 3% per rail | 3.08% VDD, 3.13% VSS at the east line SRAM (miss, estimate) | run 11 sign-off |
| power | reported | 101.6 mW at TT with the bench's activity, 81.5 mW of it the SRAMs' stated figure (estimate) | run 11 sign-off |
| throughput | at least 64 bytes per cycle | 64.0 on the streaming window, 18.7 on mixed traffic | run 09 sign-off (bench) |
| row-hit read latency | at most 6 cycles | 5 | run 09 sign-off (bench) |
| rate switch, RTL | no ck_core pulse under 533 ps, nothing lost or reordered | pass, 969 and 968 requests, with a core reset inside a sequence | 7dfa38c, tests/run_rate_switch.py |
| rate switch, final netlist with SDF | as above | nothing lost or reordered at SS and FF; every full-rate low phase under 533 ps: 0.491 ns at the latest register at SS, 0.524 ns at FF (miss, duty-cycle distortion of the clock path) | run 09 netlist, 7dfa38c |
| scan shift | every chain shifts | 16 chains, no error, on run 09's final netlist; not run on run 11; the new SE check has not finished a run | run 09, tests/scan_shift |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor (90) is proved equivalent (`make proofs`) | run 11 sign-off |
| coverage | 90% of lines and branches | pass | run 11 sign-off |
| gate simulation, equivalence | pass | gatesim, equiv and rtl pass on the final netlist | run 11 sign-off |
| sign-off | SIGNOFF PASS in three modes at SS and FF | SIGNOFF FAIL: goals (outline); open ir, slack, clocks, electrical; power and parasitics failed only on stale pending rows, now removed; runs/signoff.csv | run 11 |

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
`signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | scan stitching, the clock tree, global and detailed route, the ECO stage on the routed database, the GDS |
| `make handoff` | GDS, LEF abstract, Liberty per mode at SS, TT and FF, netlists with and without physical cells, SPEF per corner, the SDC of each mode, and the views against flat timing |
| `make signoff` | every level from the checkout, the whole sign-off run and the project's own checks |
| `make rate-switch`, `make rate-switch-delays` | the rate switch on the RTL; on the final netlist with SDF at SS and FF |
| `make proofs` | the proof that mutant 90 is equivalent |
| `make pictures` | placement by unit, global-route congestion and the clock tree of the final database |
| `make model` | the Murphi models (outside CI; installs the Debian package rumur if it is missing) |
| `make bench` | the testbench on the RTL through signoff |
| `make xcheck` | the four-state Icarus simulation after reset |

Builds go to `build/`, which may be a link to a cache folder.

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
| outline | the floorplan derives the die from the synthesized area, so the DR-17 RTL's smaller synthesis gave a smaller die than the frozen one; the floorplan must take the frozen figures (next run) |
| hold | up to -6.9 ps at FF on input ports (run 11); the ECO repair that would take it has not finished a patch route |
| IR drop | 3.13% at the east line SRAM column; the grid there needs deriving from the measured current |
| slew | 68.0 ps at TT on the switch's enable register u_enable_hi, which hangs on ck_hi ahead of the tree; 0.343 ns against 0.32 on 8 signal pins |
| ck_core insertion | 358.2 ps in run 11 after trimming the tree (380.3 in run 09); the window field gates sit behind two delay buffers that balance them against the ingress and write-data gates (doc/plan.rst, Clock insertion budget) |
| hand-off on run 11 | the views, the rate switch with delays and the scan shift simulation ran on run 09's database, not yet on run 11's |
| rate switch with delays | every full-rate low phase of ck_core is 9 to 42 ps under 533 ps on run 09's netlist, from the rise and fall delays of the clock path; the switch itself adds no shorter pulse |
| tool: OpenROAD setup repair | the VT swap move crashes repair_timing (signal 11 in RepairSetup::setupMoveSequence) on the routed database of run 09 with the SS views alone and no parasitics, and also in the flow's own settings; `-skip_vt_swap -skip_crit_vt_swap` avoids it |
| ECO patch route | the repair runs on the routed database, but no patch route has finished a round (its first pass covers the whole die) |
| scan capture mask (DR-25) | the first stage of u_system_reset_sync captures a ck_hi register that is on no chain |
| hresetn during a transfer from a master that breaks AHB-Lite | a master that drives NONSEQ while hresetn is low gets that transfer performed after the reset, with wait states; the specification requires IDLE during reset, as AHB-Lite does |
| synthesis merges cfg1 into cfg0 | both channel copies of the timing set load the same value on the same enable, so one register serves both |
| bench weaknesses | tCKESR is counted approximately across a clock change; a core reset with hclk stopped at low rate or in self-refresh is not covered; CI runs one seed |
| view models | the Liberty views carry no OCV and no earliest clock-to-output, so hold on block outputs must be timed flat (doc/integration.rst) |

## Releases

None yet. Release 1.0 waits for a whole `make signoff` from a clean checkout.
