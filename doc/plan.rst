pinyon-sched plan
=================

pinyon_sched is a two-channel GDDR7 command scheduler for one pair of channels
of a 384-bit GDDR7 interface. It is built in ASAP7 for 937.5 MHz as one flat
block of about 50,000 placed cells and 10 SRAM macros. Each channel keeps
read and write requests and 32-byte write lines from the memory-slice
neighbor in SRAM, and issues one row command and one column command per cycle
to the PHY. At full rate each channel moves 32 bytes per cycle, 60 GB/s for
the block. The ports, formats, registers and rules that verification needs
are in the interface reference (doc/interface.rst). This page gives the
structure, the clocking, the floorplan and the budgets behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ck_hi
     - port, PHY PLL
     - 1.066667 ns
     - full_rate, low_rate
   * - ck_lo
     - port, PHY divider
     - 2.133333 ns
     - full_rate, low_rate
   * - ck_core
     - combinational generated clock on the switch output, master ck_hi or ck_lo
     - as its master
     - full_rate, low_rate
   * - hclk
     - port, fabric
     - 2.5 ns
     - full_rate, low_rate
   * - scan_clk
     - port, tester
     - 10 ns
     - scan_shift

Both PHY clocks run at the pins in both functional modes, so both are defined
in both modes and the switch's own registers are timed in each. Case analysis
on the switch's enable registers, not on its select input, makes ck_hi the
master of ck_core in full_rate and ck_lo in low_rate. In scan_shift, test_mode
and scan_en are 1, and a test mux ahead of each clock root passes scan_clk to
the ck_core tree and to the hclk tree. ck_hi and ck_lo come from one PLL and
are exclusive at the mux. hclk is asynchronous to every other clock.

Setup uncertainty is 3% of each period (32 ps for ck_hi, 64 ps for ck_lo,
75 ps for hclk, 300 ps for scan_clk) and hold uncertainty is 8 ps. Every mode
carries 5% early and late derates on cells and nets, and 10% on the SRAM
macros, whose Liberty views are typical only. Figures that rest on those
views are estimates.

The clock root is the chain ck_hi or ck_lo pin, glitch-free mux, test mux,
tree. The mux's enable registers are clocked on the falling edges of their
own source clocks, each behind a synchronizer of the other side's enable, so
that one clock is gated off low before the other is gated on. They are not on
a scan chain, because their clocks do not run in scan_shift. One tree serves
both functional modes.

Resets
------

core_rst_n resets the ck_core domain, and hresetn the hclk domain. Neither
alone clears the rate, the clock switch's select or a channel's self-refresh
state (review finding DR-17). Those are cleared only by a system reset, in
which hresetn is low during a core reset, as at power-up. The clock switch
takes both resets on its ck_hi side alone, so that its two sides cannot take
a system reset differently (DR-23). Each reset passes a two-register synchronizer in every domain that it
clears and then acts as a synchronous reset, since no ASAP7 scan flip-flop has
an asynchronous reset. In test_mode the synchronizers are bypassed so that the
tester controls the reset. The minimum lengths (16 ck_lo cycles for
core_rst_n, 8 hclk cycles for hresetn) cover the two synchronizer stages, the
switch's hand-over between its two enables (up to four falling edges of ck_lo)
and the pipeline's longest reset chain with a margin of two.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - pinyon_sched
     - top: two channels, clocking, AHB, rate control
   * - clock_switch, clock_mux
     - glitch-free ck_hi/ck_lo mux with its select synchronizers, test mux for scan_clk
   * - reset_sync, synchronizer
     - two-register synchronizers, bypassed by test_mode for resets
   * - ahb_regs
     - AHB-Lite slave on hclk, both timing sets, rate request, status
   * - config_sync
     - hclk to ck_core load of each channel's timing copy, status back to hclk
   * - rate_ctrl
     - startup and rate sequence for both channels
   * - channel
     - one channel, instantiated twice
   * - req_ingress
     - request port, queue slot free list, queue SRAM write, window allocation
   * - line_ingress
     - write-line port, line free list, line SRAM write, line binding
   * - window
     - WINDOW_DEPTH entries of bank, row, slot, type, row-hit flag, data-ready flag, line index, age matrix
   * - bank_state
     - 16 banks in 4 groups: open row, bank timers, group timers, four-activate window, turnaround
   * - refresh_ctrl
     - per-bank refresh interval, owed count, postponement
   * - selector
     - one row and one column command per cycle, close requests, direction rule
   * - cmd_encoder
     - command registers, queue SRAM read, write-data timing, line SRAM read
   * - queue_ram, line_ram
     - wrappers of fakeregfile_64x64 and fakeregfile_128x64

A request is accepted when a queue slot and a window entry are free. It is
written to the queue SRAM, and its bank, row, type and slot are copied into
the window. A window entry leaves when its column command is picked. Its queue
slot is freed when the command has left the encoder, and a write line is freed
once the SRAM has been read for the PHY.

The selector's decision and the bank-timer update close in one cycle. Row-hit
flags are registered and updated by each ACT and PRE, including the entry
that is allocated in the same cycle. Bank and group readiness are registered
vectors that the entries select with a one-hot bank field, and age is an age
matrix, so that the oldest eligible entry is found by one wide AND.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage of a row-hit read on an idle channel
   * - 0
     - request on the pins, captured by the port register
   * - 1
     - window allocation, row-hit flag from the bank's open row
   * - 2
     - selector pick and bank-timer update
   * - 3
     - queue SRAM read of the picked slot
   * - 4
     - command encoding into the output register
   * - 5
     - column command on the pins

That leaves one cycle of margin on the six-cycle limit.

Each write entry holds the 7-bit index of its line, written when the line
binds. The 128 line slots form a ring, taken in arrival order and reclaimed
in order once read, which costs about 2,000 fewer cells than a free list. A
FIFO of unbound writes lets a line that arrives after its request find the
oldest unbound write, and a write that arrives after its line takes the
oldest unbound slot of the ring at allocation. Because slots are reclaimed
in order, one line held by a long-waiting write can hold the sender off
while the other slots fill. The index travels with the write command through the
WL delay to the line SRAM read, which is launched so that its data goes
straight from rdata_out into the phyN_wdata register.

Memories
--------

Each channel has one two-port fakeregfile_64x64 (8.36 x 28.0 um) as the
request queue, one 64-bit request in each of its 64 slots, and four two-port
fakeregfile_128x64 (8.36 x 33.6 um) side by side as the 128 write lines of 256
bits. Read data comes 218 ps after rclk, and setup and hold are 50 ps each,
from typical-only views. The SRAMs' wmask_in pins are tied to ones, since
every write is a full line. The project keeps its own simulation models with
the LEF's pin names, because the kit ships none that match.

Sizing
------

WINDOW_DEPTH is the sizing parameter, planned at 48 and allowed from 32 to
64. The window's age matrix grows with its square, and at 48 the flow's
synthesis gave 95,931 cells. At 32, the smallest size allowed, the frozen
RTL gives 61,996 cells with 10,630 flip-flops. The 50,000 placed cells of the
first plan were an estimate made before the RTL existed, so the planned size
is now the measured one: about 62,000 synthesized cells, and about 66,500
placed with taps, port, tree and repair buffers (run 09). The function is
unchanged.

The count per unit comes from a hierarchical synthesis of the frozen RTL with
the flow's settings (each unit with its submodules). It totals 64,883 cells,
about 5% above the flat synthesis, which merges equal registers and logic
across the hierarchy.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, channel 0
     - cells, channel 1
   * - window
     - 10,345
     - 10,345
   * - selector
     - 7,099
     - 7,135
   * - bank state
     - 6,464
     - 6,464
   * - line ingress
     - 2,549
     - 2,549
   * - command encoder
     - 2,090
     - 2,090
   * - request ingress
     - 678
     - 678
   * - refresh control
     - 467
     - 467
   * - SRAM wrappers and channel glue
     - 16
     - 16

.. list-table::
   :header-rows: 1

   * - shared unit
     - cells
   * - AHB registers
     - 2,808
   * - configuration synchronizer
     - 2,417
   * - rate control
     - 111
   * - clock switch and test muxes
     - 64
   * - reset synchronizers and top level
     - 31

The window and the selector, which scale with WINDOW_DEPTH, hold 54% of the
cells.

RTL freeze
----------

The RTL is frozen at commit b0496aa with WINDOW_DEPTH 32. Its synthesis gives
61,996 cells with 10,630 flip-flops and 8,383.3 um2 of standard cells. With the scan
swap (773.5 um2) and the macros (2,715.3 um2) at 53% starting utilization,
the die is:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
   * - die
     - 128.682
     - 179.550

The die is 1.40 times as tall as it is wide. The core inside it is not
frozen. The floorplan script sizes it from the current synthesis, the scan
swap and the macros at 53% by an equal margin on every side, in steps of
0.54 um (two rows and ten sites, so that rows and sites keep their place on
the M1 to M3 tracks) and never under 1.08 um. The RTL of run 24 gives
11,558 um2 in all, a margin of 2.16 um, a core of 124.362 x 175.230 um and a
start at 53.0%. A later RTL change needs a reason from a report, a review or
a failing test, recorded in runs/.

Floorplan
---------

The outline is a rectangle 1.4 times as tall as it is wide, fixed at RTL
freeze from the measured synthesis area plus the scan swap (0.0729 um2 more
for each SDFHx1 than for a DFFHQNx1) and the exact macro area, at the
starting utilization of 53%. The macros take 2 x 234.08 + 8 x 280.90 =
2,715.3 um2.

Data flows west to east, and each channel is a horizontal strip, channel 0 in
the south half and channel 1 in the north half. The eight line SRAMs form the
macro field against the east edge, in two columns of four with a pin channel
between them. The east column stands flush with the core's east edge in R0
with its pins facing west into the channel, and the west column is mirrored
(MY) with its pins facing east into the same channel. The line SRAMs' input
and output registers and the hold buffers of their inputs sit in the pin
channel, so that write data crosses the west column and leaves across the east
column on M6. Each queue SRAM stands in the west half of its strip with its
pins facing east toward the window. The four-high column needs 4 x 33.6 =
134.4 um plus halos, and the floorplan script checks that floor against the
core height.

Signals route on M2 to M7. West pins are on M4 and M6, east pins on M6 only
(M1 to M4 are blocked over the flush macro column), and north pins on M5 and
M7. ck_hi and ck_lo sit side by side at mid-height on the east edge. The clock
switch's gates, its enable registers and the test mux are placed at the
centroid of the registers before the tree is built, so that the run from the
pins is driven by a tree buffer and the root starts at the centre of its
sinks.

Power
-----

The grid has M1 and M2 rails, straps on M5 (5.4 um), M6 (5.4 um) and M7
(10.8 um), a macro grid over each SRAM with M5 straps at 2.0 um across its M4
supply pins and M7 straps at 2.7 um above them, and a mesh on M8 and M9 at
10.8 um whose straps are the block's supply pins. Static IR drop is held
within 3% per rail with each SRAM at 3 mW. That share is the block's part of
the chip's drop budget, and the chip's own grid above the block takes the
rest.

Each SRAM draws its current through an outline 8.36 um wide, under which the
core's M7 pitch alone leaves one VDD strap or none; run 11, with M7 at
10.8 um over the SRAMs and the mesh at 21.6 um, read 3.08% and 3.13% at the
east line SRAM column. The macro grid's M7 and the finer mesh halve the
SRAMs' share of the drop in the flow's estimate before placement (make
ir-estimate: 1.82/1.91% to 0.93/0.87% for VDD/VSS with every SRAM at the
8.15 mW of run 11's power analysis), without taking M6, which the east pins
cross the column on (runs/12_ir_grid.rst).

Scan and clock gating
---------------------

Every register but the switch's enable registers is a scan register, in 16
chains that do not mix ck_core and hclk registers. Flip-flops are swapped to
SDFH and stitched by location in the project's own stage, because the flow's
scan_replace fails on ASAP7. SDFH has only QN, so chains invert. Clock gates
are ICG cells behind the clock_gate wrapper, on the window entries, the line
path registers and idle units, with their test enable tied to test_mode.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget at full rate, SS
   * - selector pick and bank-timer update
     - 1,066.7 ps less 32 ps uncertainty, about 50 ps clock-to-output, 20 ps setup and 5% derate, about 910 ps of logic and wire
   * - line SRAM read to phyN_wdata register
     - 218 ps read plus 10% derate (240 ps), leaving about 750 ps for wire across the pin channel and setup
   * - input ports to port registers
     - 1,066.7 less 430 ps outside and 32 ps uncertainty, about 600 ps for the input buffer, the wire from the west edge and setup
   * - output registers to PHY ports
     - 1,066.7 less 480 ps outside and 32 ps uncertainty, about 550 ps for clock-to-output and the wire to the east edge
   * - ck_core insertion
     - at most 350 ps from the clock pins through the switch and the test mux
   * - ck_core skew
     - at most 80 ps in both functional modes

Low rate keeps the same fractions of its period, so its budgets are twice as
wide and full rate decides the design.

Clock insertion budget
----------------------

ck_core reaches its registers from the ck_hi or ck_lo pin through a first
buffer, the switch's gate and OR, the test mux and one tree built at SS.
About 4,100 registers sit below the 134 clock gates (ICGx4) and about 5,800
are ungated. The budget below is set on delays extracted at SS, counted from
the pin with an ideal edge. Run 09 read 380.3 ps in full_rate and 377.8 ps in
low_rate, with a skew of 58.8 ps. The low_rate path differs only up to the
OR gate (ck_lo, its own first buffer and u_gate_lo), so full_rate decides the
budget.

.. list-table::
   :header-rows: 1

   * - stage
     - run 09 (ps)
     - budget (ps)
     - change
   * - pin through the switch and the test mux
     - 109.0
     - 115
     - none
   * - tree root to the clock gates
     - 110.8 gated, 103.5 ungated
     - 100
     - no delay buffers at the root
   * - clock gates to the registers
     - 101.8 gated, 167.8 ungated
     - 120
     - no buffer directly below a gate
   * - total
     - 380.3
     - 335
     -

The first stage is the wire from the pin (about 14 ps), a BUFx24, the
AND2x6 and OR2x6 of the switch (about 20 ps each) and the AO22x2 test mux
(about 34 ps), all at SLVT. These are already the strongest cells of their
functions, and the port needs its buffer, so the stage keeps its size.

In run 09 the tree builder hung the gates on a tree of their own and
balanced the register tree against its estimate of the gates' depth. The
latest register (u_channel1.u_bank_state.open_row[230]) was ungated and
passed eight BUFx24 below the test mux: two delay buffers (57 ps), the
register tree's root, the root of its H-tree, three H-tree levels and a leaf
buffer with a 25 ps wire. A gated register passed three BUFx24, the gate and
two or three BUFx24 below it, the first of which drives only the next level.
Ungated registers have no gate, so they are held to the sum of the two tree
stages (220 ps from the test mux).

The 15 ps left below the limit is room for routing and repair. Run 09's tree
read 393.7 ps on the placement estimate with the M5 clock wire and 380.3 ps
extracted, so estimates are scaled by 0.966, and the tree is built to about
345 ps estimated.

flow/cts.tcl bypasses the two delay buffers at the root and the buffer below
each gate (136 buffers). From the scan database of run 09, the whole stage
with its repairs then read 368.2 ps in full_rate and 365.1 ps in low_rate,
against 393.7 ps for run 09's own stage, with the skew at 63.0 ps. Runs 11 and
12 were built so and read, extracted at SS (check_clock.tcl):

.. list-table::
   :header-rows: 1

   * - run
     - insertion, full_rate / low_rate (ps)
     - skew (ps)
     - latest register
   * - 11
     - 358.2 / 355.8
     - 76.2
     - u_channel0.u_window.g_entry[2].entry_write (a window field gate)
   * - 12
     - 366.8 / 364.3
     - 82.7
     - u_channel0.u_req_ingress.queue_write_data[33] (the request port gate)
   * - 14 (release 1.0)
     - 360.6 / 356.1
     - 94.7
     - u_channel1.u_window.g_entry[21].entry_bank[5] (a window field gate)
   * - 16
     - 362.6 / 358.9
     - 97.2
     - u_channel0.u_window.g_entry[10].entry_bank[0] (a window field gate, behind a far-group buffer)
   * - 17 (release 1.2)
     - 343.2 / 339.6
     - 76.0
     - u_channel1.u_window.g_entry[0].entry_row[10]
   * - 22
     - 337.0 / 333.0
     - 82.7
     - u_channel0.u_window.g_entry[29].entry_row[10]

In both the latest registers sit behind a delay buffer that the builder put
deep in the gates' tree (run 12 has seven, before the request port gates of
both channels, a write-data gate and the window's field and line gates of
channel 0), and a run 11 register behind one read: test mux 142 ps, two tree
levels to 203, a leaf buffer behind a long wire to 275, the delay buffer to
308, the field gate to 346 and its buffer to 383 (SS, board driver
included). Since the registers that these buffers delay are the tree's
latest, flow/cts.tcl now bypasses every one of them (0c7cefb). On run 12's
scan database the stage then estimated its registers at 327.2 / 365.6 /
385.3 ps (earliest, median, latest) against run 12's 344.4 / 365.1 / 401.8;
an earlier trial of this, from run 09's database, had put the line ingress
registers of channel 1 at 377 ps and the skew at 88 ps. Routed and extracted
in runs 13 and 14, the latest fell to 360.6 ps and the earliest to 266.0 ps
(u_channel0.u_window.g_entry[29].entry_line[6]), so the skew grew to 94.7 ps.
The latest registers hang on one leaf, clkbuf_2_3__f_u_channel1.u_window.g_entry[21].field_clk,
whose 9 registers lie 31 to 37 um from it; the same wire misses the clock-pin
slew at TT (runs/13_release.rst). Run 16 grouped every register more than
25 um from its leaf buffer under a buffer of its own on the leaf net (410
registers, 192 buffers): every clock pin then met 60 ps of slew, and the
registers behind those buffers became the latest, at up to 362.6 ps with the
earliest at 265.3 ps (runs/16_far_groups.rst).

Run 17 met both limits in both modes (runs/17_balanced_tree.rst). The tree
stage makes each BUFx24 of the tree a BUFx16f, which is faster at the tree's
loads: on run 16's extracted wires this read 14.7 ps less at the latest
register, and the routed run 17 read 343.2 ps (full_rate) and 339.6 ps
(low_rate). The skew is then set in the ECO stage on extracted wires: the
clock buffers and gates of the registers that arrive more than 76 ps before
the latest one are slowed a threshold flavour step at a time, with the layout
unchanged, so long as no register becomes later than the latest, setup and
hold keep their margins and no clock pin of the driven net goes over 57 ps of
slew at SS. In run 17 that took 362 steps and brought the skew from 96.7 to
76.0 ps, the earliest register now u_channel0.u_window.g_entry[19].wait_count[5]
at 267.3 ps. On run 24's layout the same step took 347 steps and brought
the skew from 93.7 to 76.0 ps (the ECO stage's figures, with the board's
driver), and scripts/check_clock.tcl reads 76.0 ps with the latest register
at 345.6 ps (runs/24_older_hit.rst). The insertion then has 4.4 ps of margin
and the skew 4.0 ps. The step can stop short where the
early registers' buffers and gate are already at the slowest flavour, as on
run 22's layout (82.7 ps, runs/22_scheduler_mends.rst).

Sign-off
--------

signoff judges the block in all three modes at the SS and FF corners, and at
TT for power. The project's own scripts cover ck_core skew and insertion
delay, the SLVT share (at most 25% of cells), the starting utilization, a scan
shift simulation through every chain, a four-state simulation after reset,
the floorplan and scan rules, and the rate-switch simulation.
