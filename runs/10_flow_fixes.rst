Run 10: flow fixes on the frozen RTL, stopped in detailed route
===============================================================

Run 10 takes the frozen RTL (b0496aa) and run 09's synthesis, floorplan and
grid, and runs placement, scan, the clock tree, global route and detailed
route of commit 6f67ade. It tried the fixes that run 09 asked for on the
flow side alone, so that run 11 could take them with the RTL change for
DR-17. Placement, the tree and global route ran on 8 threads, detailed route
on 12, on a machine shared with other work.

What changed against run 09
---------------------------

- The port buffers of scan stitching are named without brackets
  (scan_in_3_buffer, not scan_in[3]_buffer), since extraction escapes a bracket
  inside a name and sign-off then found no parasitics on 32 nets.
- test_mode and scan_en are freed from case analysis after the tree and
  repaired there, with placement parasitics: 215 buffers in 5 nets. In run 09
  test_mode reached 239 clock-gate SE pins from one port buffer.
- The clock-path transition limit is set to 45 ps before the tree.
- OA33x2, OA22x2, AND4x1, OR3x1, OR4x1, AND5x1, OR5x1, OA222x2, BUFx24 and
  ICGx4 get one site of padding on each side before every legalization.
- The setup margin of the repair at global route is raised from 10 to 40 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - runs 08 and 09
     - run 10
   * - clock tree estimate, registers earliest / median / latest (ps)
     - 369.3 / 402.8 / 419.0
     - 369.3 / 402.8 / 419.0
   * - hold buffers at the tree
     - 551
     - 2,679
   * - global route, setup before and after repair (ps)
     - +6.94 after repair
     - -48.21, then +11.16
   * - global-route wire (um)
     - 875,765
     - 881,475
   * - global-route stage
     - about 80 minutes
     - 40 minutes
   * - detailed route, violations after pass 0 / pass 1
     - 45,763 / 15,743
     - 43,418 / 14,247
   * - pass 0 / pass 1 time
     - 21:38 / 29:54 (14 threads)
     - 24:25 / 39:41 (12 threads, shared)

The tree was the same as run 09's to the buffer: the builder did not take
the 45 ps clock-path limit. The padding took 1,900 fewer faults off pass 0
and 1,500 off pass 1, 5 and 10%, which says nothing yet about the two spots
that held run 09's later passes.

Run 10 was stopped at the start of its third pass, at 17:45, to give the
machine to run 11's detailed route, which could not run beside it (31.6 GB
peak). It has no routed database, no extraction and no sign-off.
