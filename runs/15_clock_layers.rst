Run 15: the clock tree on M6 and M7
===================================

Cause (read on run 14's database)
---------------------------------
Run 14 (runs/13_release.rst) missed sign-off's clock-pin slew on four registers, 82.7 ps at TT against 60:
u_channel1.u_window.g_entry[21].entry_bank[7], [0], [13] and [15], on the leaf
clkbuf_2_3__f_u_channel1.u_window.g_entry[21].field_clk (BUFx24 at SLVT, 14.9 ps at its output). Read with
OpenSTA on sign-off's TT SPEF, that leaf's net carries 24.0 fF over 2,848 ohm of wire in 58 segments: its nine
loads fan out three ways, to four registers 29.5 to 35.6 um away, to three registers 20 to 38 um away the other
way, and to the far-register buffer of run 13's tree stage 41 um away. The next worst clock pins were 55.6 ps
(channel 1 entry 9, 30 um from its leaf buffer), 54.8 ps (channel 0 entry 22, 16 um) and 51.1 ps (channel 0
entry 10, 14 um); 59 register clock pins were over 40 ps. Distance from the leaf buffer alone does not predict
the slew; the wire's resistance across the whole leaf does.

The latest ck_core registers on check_clock.tcl's extraction (SS, full_rate) were the 29 registers that run 13's
tree stage gave a buffer of their own beside them (343.6 to 360.6 ps), then the entry-21 leaf (341.8 to 342.1 ps).
The earliest were the line registers of channel 0 entries 29, 25 and 23 (266.0 to 268.4 ps). Distribution of the
9,896 registers by 10 ps: 21 in 260-269, 268, 599, 1,711, 2,405, 2,451, 2,164, 256, 14, 6, and 1 at 360.6 ps.

Tried at the tree stage, not kept
---------------------------------
A leaf split on run 13's scan database (a copy of flow/cts.tcl that stops before the constraints are read): every
register more than 25 um from its leaf buffer moved, with the far registers within 12 um of it, to a new
BUFx12f fed from the leaf buffer's input net and placed at their centre. 410 registers qualified; 183 buffers
were added and 9 leaf buffers moved. The extra loads and wire on the clock gates' output nets made the whole
tree later on the tree stage's placement estimate: latest register 385.3 ps before, 437.8 ps after, earliest
327.2 and 326.5. The change was not committed.

What-if on run 14's wires
-------------------------
The resistance of the 976 clock nets of run 14's SPEF (sign-off's TT, and check_clock.tcl's SS extraction) was
scaled by 0.6, the ratio of M6 and M7 (11.9 and 12.5 ohm/um in the platform's figures) to the fitted clock figure
of 24.3 ohm/um (runs/10_rc_correlation.rst); capacitance was left as extracted. Read with OpenSTA:

- clock-pin slew at TT: worst 54.2 ps (the same four registers), 4 pins over 40 ps (59 before);
- ck_core at SS, full_rate: latest 332.8 ps (a far-register buffer, u_channel1.u_window.g_entry[21].entry_bank[5]),
  earliest 252.4 ps, skew 80.4 ps; without the far-register buffers the latest is 316.2 ps.

The clock tree on M6 and M7: tried, not kept
--------------------------------------------
Commit 40dc71c routed the clock nets on M6 and M7 (set_routing_layers -clock M6-M7 at global route, detailed
route, the ECO stage and the congestion picture) and `make signoff THREADS=14` started from run 13's tree
database (synthesis to the tree reused by content). Global route's timing-driven maze routing was still running
after 36 minutes (run 13: 1 min 42 s for the whole global route), and the run was stopped before any result. A
global route of the same database in a session of its own, without timing-driven nets
(-critical_nets_percentage 0, 4 threads), passed the first 50 extra iterations to remove overflow, dropped the
tree's spacing rule on u_channel0.u_window.g_entry[16].field_clk and u_channel1.u_window.g_entry[2].field_clk
to reduce congestion, and was still removing overflow after 115 extra iterations (run 13: 8); it was stopped
too. The layers went back to M4 to M7 for the tree. The resistance what-if above holds only for wires that the
router can build.

Global route against detailed route on run 13's wires
-----------------------------------------------------
Run 13's global-route database, routed again globally in a session of its own (M4 to M7 for the tree, without
timing-driven nets) and read with -global_routing parasitics at TT: the worst register clock pins were channel 1
entry 9 (53.9 ps; 55.6 ps extracted) and channel 0 entry 22 (52.5 ps; 54.8 extracted), and the four entry-21
registers read 33.4 ps, against 82.7 ps extracted. The placement estimate read 42.9 ps there. The entry-21 net
was routed 116 um long (M2 3.5, M3 4.0, M4 17.8, M5 33.6, M6 30.7, M7 26.1 um, 71 vias) to its nine loads; the
miss is made in detailed routing, where no later stage of the flow can move a register.

Change for run 15
-----------------
The tree stage keeps each leaf short: registers more than 25 um from their leaf buffer (40 um in run 13) are
grouped, each group with the far registers within 12 um of the farthest one left, and each group gets a
BUFx12f at SLVT at its centre on the same leaf net (run 13: one buffer beside each far register). The clock nets
stay on M4 to M7.
