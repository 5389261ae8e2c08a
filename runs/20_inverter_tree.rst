Run 20: the clock tree as inverter pairs, what-ifs on run 18's wires
=====================================================================

No new build. The rate switch with routed delays misses because the clock
path shortens every full-rate low phase of ck_core (runs/17_balanced_tree.rst,
runs/19_nand_switch.rst). The open items named one form not yet tried: a tree
of matched inverting stages. Each non-inverting stage delays a falling edge
more than a rising one, so the difference adds up stage by stage; in a chain
of inverters a stage's difference changes sign with the edge that it carries,
so two alike stages cancel. This run timed that form, and some buffer-only
forms beside it, on release 1.2's routed design.

What ran
--------

All on run 18's ECO database (the routed design of releases 1.2 and 1.3) with
the extracted SPEF of its sign-off, in full_rate from the ck_hi pin, as
scripts/check_clock.tcl times ck_core. ASAP7 has one set of extraction rules,
so the SPEF of SS and of FF are the same file; the Liberty corner differs.

- scripts/clock_whatif.tcl gained three modes: clockbuf (every buffer on a
  clock net to another master), pair (every buffer on a clock net becomes two
  inverters in series: the buffer's instance takes the second inverter and
  keeps its output net and parasitics, a new instance at the same place takes
  its input pin on the extracted input net, and the net between the two has no
  wire, which flatters the pairs slightly), and pair with WHATIF_EFFORT (each
  pair sized from the extracted load of its output net, so that both of its
  stages drive about the same multiple of their own input capacitance). It
  also writes a dump of every register's difference with the driver of its
  clock pin and the kinds of cells on its path.
- scripts/clock_buffers.tcl lists the 1,000 buffers on clock nets, and
  scripts/spef_pair.py moves each one's input pin in the SPEF to its new first
  inverter. scripts/dcd_spread.py reads the dumps of SS and FF.
- Each bad input was seen to fail: spef_pair.py with a buffer not in the name
  map (exit 1), dcd_spread.py with a malformed dump line (exit 1), and the
  pair mode on an SPEF that spef_pair.py did not write (exit 1).

In every form below except "as built" the switch is three NAND2x2 at RVT,
the form whose switch output came nearest zero in run 19's what-ifs. The
pair forms replace the buffers ahead of the switch (on ck_hi and ck_lo) too.

"Difference" is as in runs/19_nand_switch.rst: the later edge's arrival less
the earlier one's, less 533.3 ps; a positive figure shortens the low phase at
that pin by as much. The bench allows 2.0 ps (0.5313 ns against 0.5333 ns), so
the switch output and every register must read within -2.0 to +2.0 ps at both
corners. The records of runs 17 and 19 give 2.3 ps, from the bench's limit
rounded to 0.531 ns; the conclusions there hold with 2.0.

.. list-table::
   :header-rows: 1

   * - form of the tree (switch)
     - SS: switch / test mux, over the registers (ps)
     - FF: switch / test mux, over the registers (ps)
     - SS insertion / skew (ps)
     - correlation SS to FF
   * - as built: BUFx16f and BUFx12f, mixed thresholds (AND2, OR2)
     - 10.10 / 13.80, 19.50 to 29.44
     - 4.48 / 5.89, 9.94 to 18.56
     - 343.2 / 76.0
     - -0.13
   * - every clock buffer BUFx12f at LVT
     - -2.35 / -0.23, -0.82 to 8.59
     - -0.96 / 0.12, 3.34 to 11.10
     - 383.0 / 102.1
     - -0.19
   * - pairs INVx6 into INVx13, SLVT
     - -2.85 / -1.65, -1.60 to 5.97
     - -0.82 / 0.04, 3.43 to 12.39
     - 371.7 / 99.1
     - 0.19
   * - pairs CKINVDCx5p33 into CKINVDCx20, SLVT
     - -2.54 / -1.48, -0.98 to 9.81
     - -1.12 / -0.27, 1.20 to 9.95
     - 412.1 / 104.3
     - -0.10
   * - pairs sized at effort 3
     - -3.53 / -0.80, 0.83 to 8.12
     - -1.20 / -0.05, 1.86 to 9.19
     - 391.6 / 121.2
     - 0.67
   * - pairs sized at effort 4
     - -3.53 / -0.70, 0.46 to 7.82
     - -0.63 / 0.50, 2.17 to 9.78
     - 390.0 / 112.1
     - 0.72
   * - pairs sized at effort 6
     - -4.14 / -1.22, -1.19 to 7.64
     - -0.63 / 0.50, 1.99 to 8.99
     - 410.9 / 109.6
     - 0.81

Commands (from the checkout, with build/ holding run 18's build):

    BUFFERS_DB=build/pinyon_sched/eco/eco.odb BUFFERS_OUT=buffers.txt \
      openroad -no_init -exit scripts/clock_buffers.tcl
    python3 scripts/spef_pair.py build/signoff/pinyon_sched/parasitics/SS.spef pair.spef buffers.txt
    WHATIF_DB=build/pinyon_sched/eco/eco.odb WHATIF_SPEF=pair.spef WHATIF_CORNER=SS \
      WHATIF_MODE=full_rate WHATIF_SWAP=pair WHATIF_EFFORT=4 WHATIF_DUMP=SS.dump \
      WHATIF_CELLS="u_clock_switch.u_gate_hi NAND2x2_ASAP7_75t_R u_clock_switch.u_gate_lo NAND2x2_ASAP7_75t_R u_clock_switch.u_or NAND2x2_ASAP7_75t_R" \
      openroad -no_init -threads 3 -exit scripts/clock_whatif.tcl
    python3 scripts/dcd_spread.py SS.dump FF.dump

What the dumps show
-------------------

- The difference is set by the path to a register's driver: among the
  registers of one driver it spreads by 0.27 ps at most in every form, at both
  corners. Across the 875 drivers it spreads by 7 to 10 ps.
- As built, the two corners' differences are not correlated (-0.13 over 9,896
  registers), so a correction per driver of any one kind, whose effect at FF is
  a fixed share of its effect at SS, that brings every register to the same
  figure at SS still leaves at least 8.08 ps of spread at FF. The buffer-only
  form and the fixed-size pairs are alike (7.5 to 8.3 ps left).
- Pairs whose two stages drive the same multiple of their input capacitance
  track across corners (correlation 0.67 to 0.81), and the registers without a
  clock gate come within 4.0 ps at SS and 4.2 ps at FF (effort 4: 0.47 to 4.48
  and 2.27 to 6.48 ps). The 4,096 registers behind the 134 clock gates (ICGx4)
  spread further (effort 4: up to 7.83 ps at SS and 9.78 at FF): by the
  Liberty tables, ICGx4 at SLVT delays a falling edge 0.4 to 8.5 ps less than a
  rising one at SS over 10 to 60 fF, and within 1.5 ps either way at FF, so the
  gates' share depends on their load at one corner and hardly at the other.
- Every pair form is slower than the BUFx16f tree: 372 to 412 ps of insertion
  at SS against 343.2 ps as built and the 350 ps limit, with the same tree
  topology and six levels from the test mux to most registers.

Outcome
-------

No form reaches the bench's window: the best spread over the registers is
7.3 ps at SS (effort 3) and 7.0 ps at FF (effort 6), against 4.0 ps, before the
switch output is placed in it, and the pair forms miss the insertion limit by
22 to 62 ps. The form was therefore not built. This is the third different
attempt at the rate switch with routed delays, after the BUFx16f tree (run 17)
and the NAND2 switch (run 19's what-ifs and its build); all three missed, and
the item stays in signoff/pending with its best figure and its cause. Not
tried: clock gates sized for the pairs' effort or put ahead of a pair that
corrects them, and a tree of fewer levels that would win back the insertion.

The tool: row on the VT swap move was tried again on run 18's database
(tests/tool/vt_swap_crash.tcl): exit 139, signal 11 in
RepairSetup::setupMoveSequence, as before, on the installed OpenROAD 26Q2.
