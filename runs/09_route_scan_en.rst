Run 09: detailed route, with scan_en buffered
=============================================

Run 09 starts from run 08's global-route database (RTL b0496aa, the tree of
3b42b86, global route and repair of flow/route.tcl at 0.25 on every layer)
and runs the detailed-route stage of the commit that records it, then the
ECO stage, the GDS, the hand-off views, the whole sign-off and the
project's own checks. Detailed routing ran on 14 threads (make THREADS=14);
every other stage of this run kept the 8 threads of run 08.

Global-route layer adjustments (rejected)
-----------------------------------------

Run 08's first detailed-route pass left most of its faults on M2, so global
routing was tried again from run 08's repaired global-route database, on
4 threads a session, with more of M2 and M3 held back. Each session read the
SS views alone and estimated parasitics from its own global route; the
control (z) repeats run 08's 0.25 in the same kind of session.

.. list-table::
   :header-rows: 1

   * - trial
     - M2 / M3 / M4-M7
     - M2 use
     - M3 use
     - wire (um)
     - GR time
     - setup WNS (ps)
     - hold WNS (ps)
     - setup TNS (ns)
   * - z
     - 0.25 / 0.25 / 0.25
     - 53.3%
     - 57.3%
     - 875,765
     - 4:34
     - -11.15
     - -12.97
     - -0.03
   * - a
     - 0.5 / 0.4 / 0.25
     - 62.0%
     - 66.0%
     - 943,242
     - 12:27
     - -231.21
     - -75.10
     - -25.02
   * - b
     - 0.65 / 0.5 / 0.15
     - 66.0%
     - 66.5%
     - 929,361
     - 9:18
     - -119.29
     - -45.56
     - -4.58
   * - c
     - 0.6 / 0.45 / 0.2
     - 65.3%
     - 67.1%
     - 945,135
     - 12:20
     - -213.89
     - -52.69
     - -16.34

None overflowed, but every raised adjustment lengthened the wire by 6 to 8%
and lost 100 to 220 ps of setup slack that repair at global route, the
slowest repair of run 08 (about 80 minutes), would have had to win back.
The paths of trials a to c were not reported, so which nets detoured is not
known. The adjustments stay at 0.25 and the router gets the threads.

scan_en
-------

Each of those sessions warned of one net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en_buffered has a large fanout of 10611 terminals.

Every mode holds scan_en by case analysis (0 in full_rate and low_rate, 1 in
scan_shift), so no repair since scan stitching had seen a slew or load on it,
and all 10,611 SE pins hung on the port buffer. The detailed-route stage now
lifts the case analysis, runs repair_design with placement parasitics inside
an incremental global route, legalizes and sets the case analysis again:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 184 buffers in 1 nets.
   total displacement        533.9 u
   max displacement            3.0 u
   largest fanout after repair: 640 on _058931_

The slack printed in that session after the incremental route (setup
+95.5 ps, hold -35.7 ps) is not a figure of the design: the incremental
router holds only the nets that it rerouted, so most nets had no
global-route parasitics. The router read 819,907 guides, against 821,112 in
run 08, so the guides of the untouched nets were kept.

Detailed route
--------------

Detailed routing ran on 14 threads in one call of flow/detail_route.tcl and
reached no violation in its twelfth pass, after 3 hours 3 minutes and a
peak of 32 GB:

.. code-block:: text

   pass   violations   elapsed
      0       45,763     21:38
      1       15,743     29:54
      2       14,605     26:08
      3        1,321     17:36
      4          412     10:57
      5          163      8:35
      6          122     10:24
      7           71      7:01
      8           66     12:36
      9           14     12:59
     10           14      5:30
     11            0     19:49 (with post-processing)
   violations after the first call: 0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

From the fifth pass on, the faults sat in two spots of about 10 um: around
(50-60, 30-40) um, 366 cells at 55% of the area, mostly OA22x2, OA33x2 and
AND4x1 of the selectors' wide ORs with 22 BUFx24 and 15 ICGx4 of the tree,
and around (20-30, 110-120) um with OA33x2 and OR3x1. Each of those passes
ran on one or two threads. The drc report of the fourth pass had 412 faults
(172 end-of-line keep-out, 88 shorts, 84 spacing), 307 of them in those two
spots; that of the eighth, 66, with 61 in the first.

The script as it ran then wrote the database and stopped in
filler_placement:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Only the LVT fill cells had been named. Both fill calls now name the fill
cells of all three threshold voltages (f8f6db9), and the end of the script
was run on the routed database that the call had written; 317,997 fill
cells were placed and the area reads 12,873 um2, 57% of the core. The
script's stamp was written for the committed version, whose commands up to
that database are the same.

ECO stage
---------

flow/eco.tcl extracts the routed wires (rcx_patterns.rules) and reads the
SPEF at SS and FF in one session:

.. code-block:: text

   worst slack max -71.90
   worst slack min -13.12
   tns max -3092.97
   routed: setup -71.90 ps, hold -13.12 ps

Hold is met at SS (+13.2 ps in an SS-only session on the same SPEF), so
the hold miss is at FF. The SPEF reader warned that the nets
scan_in[10..15]_buffer were not found (escaped names), so those few nets
had no parasitics in this session; the sign-off extracts on its own.

The worst setup path, read in an SS-only session on the same SPEF:

.. code-block:: text

   Startpoint: u_channel0.u_selector.closing_q[6]$_SDFF_PP0_
   Endpoint: u_channel0.u_selector.col_bank_q[9]$_DFF_P_
     24   42.6   27.3   42.2  589.4 ^ place9419/Y (BUFx10_ASAP7_75t_L)
      9    8.6   62.1  164.0  753.4 ^ place9418/Y (BUFx2_ASAP7_75t_L)
      1    6.4   59.0   77.9  831.3 ^ _062849_/Y (OA33x2_ASAP7_75t_R)
     14   26.0  130.6   72.9 1040.4 v _062881_/Y (NOR2x2_ASAP7_75t_SL)
     13   25.8   32.6   47.0 1323.0 v place5391/Y (BUFx10_ASAP7_75t_L)
      1   18.6  106.0   50.3 1443.0 ^ _065950_/Y (OR4x2_ASAP7_75t_SL)
                            1457.0   data arrival time
                            1385.1   data required time
                             -71.9   slack (VIOLATED)

It is the column pick of the selector, the path that binds since run 03,
with a BUFx2 of placement repair taking 164 ps on its routed wire. Global
routing's estimate had this path met (+6.94 ps in run 08).

Three tries of the repair branch:

1. As committed before this run (every move but the VT swap): setup repair
   stopped at its first buffering.

   .. code-block:: text

      [WARNING RSZ-0075] makeBufferedNet failed for driver _062881_/Y
      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6098/Y' and net 'net6098' at grid (42465, 141075): found route to 1 pins, expected 19

2. Sizing and pin swaps only (-sequence "sizeup,swap"): 117 cells sized up
   and 40 pin swaps took setup to -4.46 ps with 3 endpoints left, then the
   last-gasp phase crashed:

   .. code-block:: text

      Signal 11 received
       2# rsz::VTSwapSpeedMove::isSwappable(...)
       5# rsz::RepairSetup::repairSetup_LastGasp(...)

3. The same with -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp: setup
   -4.46 ps (RSZ-0062, 3 endpoints), 21 hold buffers, 539 nets to route
   again. The detailed route of the patch then found the whole design at
   fault and stopped:

   .. code-block:: text

      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 60% with 2662012 violations.
          elapsed time = 00:11:56, memory = 39193.19 (MB).
      Signal 11 received

The incremental global router, started on a database read from disk, holds
routes only for the nets it reroutes (see the slack of the scan_en session
above), which both the buffering and the patch route needed. With the
session's time running out, the repair was put behind ECO_REPAIR (da216ec)
and the routed database passes through to the GDS with its misses, which
the sign-off lists. Next: an ECO that keeps the routed wires (global route
rebuilt from the routed database or guides, or the metal-only round with
the patch nets routed into a DEF copy), or, better, setup margin before
detailed routing, since global-route parasitics read 79 ps optimistic on
the worst path.

Sign-off
--------

The first whole run (signoff 1.6d, -j 8) read a database written after
extraction: its routing check found 15,636 M2 minimum-area faults and
corner-spacing faults on M2 to M7 and noted that no wire had a patch, and
the GDS lacked 13 database wires (lvs and drc gds/wires). The ECO stage now
writes before it extracts (5869366). The second whole run, with --record,
on that database and its GDS:

.. code-block:: text

   PASS  size, placement, structure, design, grid, bench, crossings, equiv,
         coverage, corners, macros, gatesim, rtl, mutants, constrained,
         exceptions, sdc, goals; routing, drc (47 of 234 windows) and lvs
         pass all their items
   OPEN  power        error run: the parasitics do not fit the layout (instance scan_in\[1\]_buffer:Y not found)
   OPEN  ir           the same
   OPEN  parasitics   32 of 67788 loaded nets have no or partial parasitics: scan_in[1]_buffered, ...
   OPEN  slack        setup/full_rate/SS: -0.071904 ns, closing_q[6] to col_bank_q[9]; 122 of 22171 endpoints
                      hold/full_rate/FF and hold/low_rate/FF: -0.008531 ns, scan_in[11] to load_target_lo/SI; 5 endpoints
                      output_setup/scan_shift/SS: -1.8414 ns, hresetn to hreadyout
                      hold/scan_shift/SS: -0.10637 ns, go_request to its synchronizer; 155 endpoints
                      output_hold/scan_shift/SS: -0.010783 ns, phase[3] to hresp
   OPEN  clocks       slew/*/TT: 62.129 ps (at most 60), 2 of 10632 pins
   OPEN  electrical   slew up to 1.588 ns on 239 pins, clock gates' SE on test_mode; 23.3 fF against 23.04 on one pin at FF
   SIGNOFF FAIL ... failed: routing, drc, lvs (rows under which nothing failed); open: power, ir, parasitics, slack, clocks, electrical

low_rate setup and every SS setup check outside full_rate pass. The three
failed checks failed only on pending rows left from before the route; those
rows are removed. runs/09_worst_paths.rst (generated) has the worst setup
and hold path of each mode and corner. The scan_in[11] hold miss runs on a
net without parasitics (the bracket names), so its figure is not trusted.

Own checks on the same database (make backend-checks, rate switch):

.. code-block:: text

   ck_core in full_rate, SS, extracted, 9892 registers, from the ck_hi pin
   skew       58.8 ps  limit 80
   insertion 380.3 ps  limit 350
   ck_core in low_rate, SS, extracted, 9892 registers, from the ck_lo pin
   skew       58.8 ps  limit 80
   insertion 377.8 ps  limit 350
   SLVT 11.1% of 66475 cells, limit 25%
   PASS: 16 chains shifted
   RATE SWITCH PASS

The scan shift and the rate switch ran on the final netlist (eco.v) with the
cells' functions from the Liberty files and no delays.

Not done: a whole run that ends SIGNOFF OPEN with the corrected pending
list (a third run was started at the end of the session and its result is
not recorded here); an ECO repair of the slack misses; buffering test_mode
as scan_en; port buffers without brackets in their names.
