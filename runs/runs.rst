Runs
====

Each row is one run of the flow on the whole design. Slack figures are at
SS with 5% OCV and the SRAMs' 10% derate; they rest on the SRAMs' typical
views, so they are estimates. Up to run 06, hold is from before the clock
tree and not repaired, and overflow is the global placer's share of
overflowed tiles; from run 08 on, both are after repair at the stage
reached, and overflow is the global router's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS full_rate (ps)
     - TNS full_rate (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - core area (um2)
   * - 01 depth 48
     - f9088cf
     - global placement
     - not reported (trial placement -311)
     - not reported (trial -336.8)
     - +10.9 (trial)
     - 11.9%
     - not routed
     - 95,931 synthesized, 105,405 placed (trial)
     - 31,021
   * - 02 depth 32
     - 6be5b9d
     - floorplan
     - see run 03
     - see run 03
     -
     -
     - not routed
     - 59,562 synthesized
     - 21,862
   * - 03 depth 32
     - 6be5b9d
     - detailed placement
     - +0.58 (low_rate +411)
     - 0
     - +10.9
     - 2.2%
     - not routed
     - 60,761 placed, taps left out
     - 21,862
   * - 04 depth 32
     - 0c992f5
     - clock tree (stopped in repair)
     - -1,796 after the tree (scan_en into hclk SE pins)
     - not reported
     - not repaired
     - not routed
     - not routed
     - 60,761 placed plus tree
     - 21,862
   * - 05 depth 32
     - b69f3be
     - detailed placement
     - -43.4 (low_rate +412)
     - -0.71
     - +10.9
     - 2.0%
     - not routed
     - 60,937 synthesized, 61,201 placed, taps left out
     - 22,193
   * - 06 depth 32
     - d26ba7f
     - clock tree (stopped in repair)
     - -870 after the tree (hclk chain SI pins)
     - not reported
     - not repaired
     - not routed
     - not routed
     - 61,201 placed plus tree
     - 22,193
   * - 07 depth 32
     - f06e0c4
     - clock tree experiments A to F (no routing)
     - -64.8 placed; latest register 449.5 to 394.1 ps across the trees
     - -1.64 placed
     - not repaired
     - not routed
     - not routed
     - 60,937 synthesized
     - 22,193
   * - 08 depth 32, RTL freeze
     - b0496aa RTL, 3b42b86 flow
     - detailed route, stopped in its second pass
     - +6.72 placed, +7.13 after the tree, +6.94 after global route (estimates)
     - 0
     - +10.0 after the tree, +6.34 after global route
     - 0 (global route)
     - 43,797 router violations after the first pass, 28,161 at 70% of the second
     - 61,996 synthesized
     - 22,444
   * - 09 depth 32
     - b0496aa RTL, run 08's global route, da216ec and 5869366 route, ECO and checks
     - GDS and whole sign-off (the ECO repair could not run)
     - -71.9 at SS on extracted wires (sign-off), +6.94 on global-route estimates
     - -3.09
     - -8.5 at FF (full_rate and low_rate); -106 at SS in scan_shift
     - 0 (global route)
     - router 0 after its twelfth pass; sign-off routing and DRC faults, see the record
     - 61,996 synthesized, 184 scan_en buffers added
     - 22,444
   * - 10 depth 32, flow fixes
     - b0496aa RTL, 6f67ade flow
     - detailed route, stopped at its third pass
     - +12.06 after the tree, -48.21 before and +11.16 after repair at global route (estimates)
     - 0
     - +9.85 after the tree, -0.29 after global route
     - 0 (global route)
     - 43,418 router violations after the first pass, 14,247 after the second
     - 62,092 placed
     - 22,444
   * - 11 depth 32, DR-17 RTL
     - 50551e2 RTL, efe29fd flow
     - GDS and whole sign-off (SIGNOFF FAIL: goals; open ir, slack, clocks, electrical)
     - +27.35 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - -6.9 at FF (112 input-port endpoints); scan_shift -3.3 at FF
     - 0 (global route)
     - router 0 after its eleventh pass (1 h 52 min); sign-off routing, DRC and LVS pass
     - 60,292 synthesized, 65,523 placed
     - 22,049 (outline missed, see the record)
   * - 12 depth 32, frozen outline
     - 50551e2 RTL (run 11's synthesis), 0964cae to the tree, cdaebe2 route, 69763e2 ECO
     - GDS and whole sign-off (SIGNOFF FAIL on four stale pending rows, now removed; open: clocks, one clock pin at 85.15 ps)
     - +21.81 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +6.75 at FF, every mode met
     - 0 (global route)
     - router 0 after its fourteenth pass (2 h 4 min); sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 70,185 placed
     - 22,444
   * - 13 release, from a clean checkout
     - a0a3ee9 (RTL 50551e2)
     - make signoff: GDS, views, whole sign-off (SIGNOFF FAIL: electrical, record; open: clocks) and own checks
     - +20.20 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +5.84 at FF, every mode met
     - 0 (global route)
     - router 0 after its seventh pass (1 h 35 min); sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 66,925 placed
     - 22,444
   * - 14 release 1.0
     - 9f5f082 (run 13's stages to detailed route; ECO stage and later redone)
     - make signoff: GDS, views, whole sign-off (SIGNOFF OPEN: 28 pass, clocks open) and own checks
     - +20.20 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +5.84 at FF, every mode met
     - 0 (global route, run 13)
     - run 13's routing; sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 66,925 placed
     - 22,444
   * - 15 tree on M6 and M7
     - 40dc71c (run 13's stages to the tree)
     - global route, stopped: still removing overflow (runs/15_clock_layers.rst)
     - not reached
     - not reached
     - not reached
     - overflow left after 115 extra iterations (session of its own)
     - not routed
     - run 13's
     - 22,444
   * - 16 far registers grouped
     - d5e8f55 (run 13's stages to scan; tree and later redone), sign-off again at a27b072
     - make signoff: GDS, views, whole sign-off and own checks (runs/16_far_groups.rst)
     - +39.78 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +2.03 at FF, every mode met
     - 0 (global route)
     - router 0 after its ninth pass (1 h 37 min); sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 66,966 placed
     - 22,444
   * - 17 BUFx16f tree, ECO skew step
     - 0d2b0a2 to detailed route (run 16's stages to scan), 124e439 from the ECO stage, sign-off again at e656723
     - make signoff: GDS, views, whole sign-off and own checks; ck_core insertion and skew met (runs/17_balanced_tree.rst)
     - +30.81 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +5.67 at FF, every mode met
     - 0 (global route)
     - router 0 after its ninth pass (1 h 20 min); sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 66,861 placed
     - 22,444
   * - 18 release 1.2 from a clean checkout
     - 35c3fcb, clean checkout and empty build folder, stopped in global route and started again at d1e2c2e (same flow inputs)
     - make signoff: GDS, views, whole sign-off and own checks; DEF and netlists byte for byte run 17's (runs/18_clean_checkout.rst)
     - +30.81 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +5.67 at FF, every mode met
     - 0 (global route)
     - router 0 after its ninth pass (1 h 16 min); sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 66,861 placed
     - 22,444
   * - 19 NAND2 clock switch
     - 3f56bfa, clean checkout and empty build folder; reverted at d1e2c2e
     - tree stage, stopped in global route: insertion 356.3 ps at SS on placement wires against 350 (runs/19_nand_switch.rst)
     - +6.71 after the tree (placement wires); +8.62 at global route before repair
     - not reported
     - +9.61 after the tree; -1.62 at global route before repair
     - not reached
     - not routed
     - 60,292 synthesized
     - 22,444
   * - 20 inverter-pair tree (what-ifs)
     - scripts of this record's commit on run 18's ECO database and sign-off SPEF; no build
     - what-ifs at SS and FF: buffers to BUFx12f, four forms of inverter pairs (runs/20_inverter_tree.rst)
     - not timed (clock what-ifs only)
     - not timed
     - not timed
     - not built
     - not routed
     - 66,861 placed (run 18) and 1,000 pairs
     - 22,444
   * - 21 release 1.3 by one make signoff
     - 2857f84, clean checkout and empty build folder, one uninterrupted invocation
     - make signoff: GDS, views, whole sign-off and own checks; DEF and netlists byte for byte runs 17 and 18's (runs/21_one_invocation.rst)
     - +30.81 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +5.67 at FF, every mode met
     - 0 (global route)
     - router 0 after its ninth pass (1 h 24 min); sign-off routing, DRC and LVS pass
     - 60,282 synthesized, 66,861 placed
     - 22,444
   * - 22 scheduler mends
     - 20d3526, clean checkout and empty build folder, one uninterrupted invocation; sign-off again at 84623b7
     - make signoff: GDS, views, whole sign-off and own checks (runs/22_scheduler_mends.rst)
     - +26.81 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +5.29 at FF, every mode met
     - 0 (global route)
     - router 0 after its eighth pass (1 h 39 min on 12 threads); sign-off routing, DRC and LVS pass
     - 59,547 synthesized, 67,060 placed
     - 22,444
   * - 23 core sized from synthesis
     - 78b6d46, clean checkout and empty build folder, to detailed route; ECO stage and GDS redone at de54744; sign-off at 6eba9ef and 521091c
     - make signoff to its sign-off, which failed one hold path and was stopped; make eco gds, views, sign-off and own checks (runs/23_core_margin.rst)
     - +25.66 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +4.37 at FF, every mode met
     - 0 (global route)
     - router 0 after its seventh pass (1 h 31 min on 12 threads); sign-off routing, DRC and LVS pass
     - 59,547 synthesized, 67,286 placed
     - 21,792
   * - 24a older-hit mend, startup wait as a chain
     - 9e0c21f, clean checkout and empty build folder
     - tree stage, stopped in setup repair (runs/24_older_hit.rst)
     - -726.57 at the start of the tree stage's repair, -560.53 when stopped (u_channel0.u_refresh_ctrl.settle_count[1])
     - -49.7 at the start of repair
     - not reached
     - not reached
     - not routed
     - not recorded
     - 21,792
   * - 24 older-hit mend
     - a45752e, clean checkout and empty build folder, make handoff; sign-off at 0f97c99 and b7b4d47
     - make handoff: GDS and views; whole sign-off and own checks (runs/24_older_hit.rst)
     - +26.86 at SS on extracted wires; met in every mode and corner (sign-off)
     - 0
     - +3.00 at FF, every mode met
     - 0 (global route)
     - router 0 after its tenth pass (1 h 12 min on 12 threads); sign-off routing, DRC and LVS pass
     - 59,666 synthesized, 67,671 placed
     - 21,792
