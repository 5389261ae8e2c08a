Run 19: NAND2 clock switch, stopped after the tree stage
=======================================================

What ran
--------
The rate switch with routed delays misses because every cell of the clock path
delays a falling edge more than a rising one (runs/17_balanced_tree.rst). The
switch's AND2 into OR2 is the same function as two levels of NAND2, and an
inverting pair can cancel much of that difference. Run 17's record gave the
NAND2 form 1.5 ps, but that what-if was wrong (see its correction), so the
form was timed again on run 17's wires and then built.

3f56bfa made u_gate_hi, u_gate_lo and u_or NAND2x2 in rtl/clock_switch.sv (the
bench's cell models and the tree stage's strength list with them). Local
`make ci THREADS=4` on a clean worktree of 3f56bfa: 7 passed, 0 failed (lock,
design, bench, coverage and mutants pass with the new RTL), and the rate switch
on the RTL passed (969 and 968 requests). `make signoff THREADS=14` then ran
from a clean checkout of 3f56bfa with an empty build folder, and was stopped
during global route, because the tree stage had already missed.

What-ifs on run 17's routed tree
--------------------------------

scripts/clock_whatif.tcl (1da8d36) reads run 17's signed-off database with the
SPEF of one corner from its sign-off, swaps the named cells in the database
before the constraints are read, and times ck_core from the clock pin as
scripts/check_clock.tcl does. "Difference" is the falling edge's arrival less
the rising edge's, less half the full-rate period; a positive figure
shortens every full-rate low phase at that pin, a negative one every high
phase. The switch output is u_clock_switch.u_or/Y, the pin that the rate
switch bench watches.

.. list-table::
   :header-rows: 1

   * - run 17, full_rate, SS
     - difference at the switch / test mux output (ps)
     - over the ungated registers (ps)
     - insertion (ps)
   * - as built (AND2x6, AND2x6, OR2x6)
     - 10.10 / 13.80
     - 19.50 to 29.44
     - 343.2
   * - three NAND2x2, SLVT
     - -9.82 / -7.57
     - -1.88 to 8.06
     - 336.9
   * - NAND2x2, the merge at LVT
     - -6.51 / -4.44
     - 1.26 to 11.20
     - 339.3
   * - NAND2x2, the merge at RVT
     - -3.68 / -1.80
     - 3.90 to 13.84
     - 346.1
   * - NAND2x2, the gates at RVT
     - -7.52 / -5.15
     - 0.55 to 10.49
     - 340.6
   * - NAND2x2, all at RVT
     - -1.72 / 0.34
     - 6.04 to 15.97
     - 349.1

At FF the three NAND2x2 at SLVT read -4.28 / -3.07 ps, 0.98 to 9.59 ps over
the registers and 228.0 ps of insertion, against 4.48 / 5.89, 9.94 to 18.56
and 235.1 ps as built. Along the path to the far flip-flop at SS the gate
NAND2 adds 5.65 ps and the merge NAND2 takes 18.07 ps away: its rising output
is driven by one pull-up device alone and takes 24.1 ps, its falling output
6.0 ps.

The registers' difference still spreads over about 10 ps at SS and 8.6 ps at
FF, so no form of the switch puts both the switch output and every register
within the bench's 2.3 ps. The three NAND2x2 at SLVT give the smallest largest
difference over the switch and all registers (9.8 ps at SS, 9.6 ps at FF,
against 29.4 and 18.6 as built) and the least insertion; slower flavours move
the switch output towards zero at the registers' cost and take the insertion
up to the limit. That form was built as run 19.

Tree stage
----------

Synthesis gave 60,292 cells, as for run 17, but a different netlist, so
placement and the tree differ too. Times: synthesis to scan stitching 13 min,
tree 26 min.

.. list-table::
   :header-rows: 1

   * - tree stage, SS, placement wires
     - run 19 (NAND2 switch)
     - run 17
   * - setup / hold after the stage (the stage's own report)
     - +6.71 / +9.61 ps; 2,293 hold buffers
     - +53.39 / +9.28 ps; 2,233 hold buffers
   * - far registers
     - 484 in 218 groups
     - 414 in 189 groups
   * - ck_core insertion / skew from the pin
     - 356.3 / 91.3 ps
     - 342.3 / 79.5 ps
   * - difference at the switch / test mux output
     - -19.39 / -16.88 ps
     - 12.01 / 15.70 ps
   * - difference over the ungated registers
     - -11.86 to -1.68 ps
     - 20.74 to 31.67 ps
   * - global route, first reading
     - +8.62 / -1.62 ps (stopped)
     - +37.64 / -7.17 ps

The figures from the pin were taken from each tree database by
scripts/clock_whatif.tcl with WHATIF_SPEF=placement (the flow's wire
figures, flow/wire_rc.tcl) and no swap. The latest register of run 19
(u_channel1.u_window.g_entry[11].entry_pred[4]) sits behind a clock gate and
a far-register buffer; the ECO stage's skew step only slows early registers,
so an insertion over 350 ps could not be recovered after routing. The worst
setup path at the stage is an input port path into the window's match
registers, whose capture clock arrives early, so it goes with the skew.

The switch's figure on placement wires is pessimistic. The same three NAND2x2
swapped into run 17's tree database read -19.41 ps at the switch output and
344.4 ps of insertion there (placement wires), against -9.82 ps and 336.9 ps on
run 17's extracted wires: the estimate gives u_or's rising output 34.2 ps
where extraction gives 24.1 ps. The switch therefore does not explain run
19's insertion. Its tree is 12 ps later than run 17's with the same switch
(356.3 against 344.4 ps, both on placement wires), because the new netlist
placed differently; run 17's tree stage read 342.3 ps on placement wires and
343.2 ps extracted after routing, so run 19 would have missed 350 ps.

Outcome
-------

The run was stopped and the switch change reverted (d1e2c2e, whose message
names the switch figure on placement wires, which the paragraph above puts in
proportion), so release 1.2's switch stays. This is the third attempt at the
rate switch with routed delays, after the BUFx16f tree (run 17) and the NAND2
what-if; each missed, and the item stays in signoff/pending with its best
figure and cause. Not tried: a tree of matched inverting stages, and the NAND2
form again with the insertion margin that a tree 12 ps later than run 17's
would need.
