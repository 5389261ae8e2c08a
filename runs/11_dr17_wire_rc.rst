Run 11: the DR-17 RTL, fitted wire figures and the trimmed clock tree
=====================================================================

Run 11 is the whole flow from synthesis on the RTL of 50551e2, with the flow
of run 10 and three changes from run 09's data. Synthesis to scan ran at
commit 50551e2 and bb1fc0f, the tree, global route and detailed route at
efe29fd. Every stage ran on 6 to 8 threads, detailed route on 14.

RTL change
----------

Review finding DR-17 is a functional fault of the frozen RTL: a core reset
alone at low rate sent PREA at full rate to a DRAM still set for low rate,
and a core reset inside a rate sequence forgot that the DRAM was in
self-refresh. The RTL was changed for it (50551e2), and the change was
reviewed as a change to the architecture: DR-21 (a PREA too soon after an
SRX across a reset) and DR-23 (a system reset taken by the ck_lo side alone)
were fixed in the same commit, DR-22 in the scan_shift constraints, DR-24 in
the specification, and DR-25 stays open (a mask in the test patterns).
The bench cases for it fail on the RTL before the change, with 3 to 14 errors
each, and pass on it. The selector's column pick, the path that bound run 09,
was read and left unchanged: closing_q drives 5 loads, and the 164 ps sits in
a BUFx2 of placement repair on the column-ready net, which takes about 33
loads from all four of its terms.

Synthesis gave 60,292 cells with 10,635 flip-flops, against 61,996 and
10,630 for the frozen RTL.

Flow changes
------------

- flow/wire_rc.tcl, fitted to run 09's extraction (runs/10_rc_correlation.rst),
  in every stage from global placement on. The setup margin of repair is 60
  ps on placement parasitics (the tree stage) and 50 ps on global-route
  parasitics, the 95th percentiles of the slack that each overstated on run
  09's worst 300 endpoints.
- The clock tree loses the builder's two delay buffers at the root and the
  single-load buffer under each clock gate (135 buffers), and its leaf
  clusters are 24 sinks over 50 um, against 30 over 60.

Results up to detailed route
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 10
     - run 11
   * - tree estimate, registers earliest / median / latest (ps)
     - 369.3 / 402.8 / 419.0
     - 342.9 / 365.4 / 393.8 (fitted clock wire figures)
   * - after the tree, setup / hold (ps)
     - +12.06 / +9.85
     - +56.10 / +9.82
   * - hold buffers at the tree
     - 2,679
     - 2,416
   * - global route, setup before repair (ps)
     - -48.21
     - +5.35
   * - after repair at global route, setup / hold (ps)
     - +11.16 / -0.29
     - +31.44 / +9.96
   * - hold buffers at global route
     - 2
     - 504
   * - global-route wire (um)
     - 881,475
     - 822,552
   * - global-route stage
     - 40 minutes
     - 28 minutes

With the fitted figures the global-route estimate no longer flatters the
placed design: setup before repair read +5.35 ps where run 10 read -48.21
with the platform's figures, and the repair reached +31.44 ps of its 50 ps
margin.
