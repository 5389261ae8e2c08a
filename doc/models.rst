Protocol models
===============

The ordering, binding and replay rules of the scheduler are checked with two
Murphi models in model/murphi. messages.m follows the messages between the
neighbor, the block and the DRAM. selector.m follows the selector pipeline
cycle by cycle. Both are checked exhaustively with rumur, and ``make model``
runs them outside CI. Each fix that the models depend on is a constant in the
model, and the Makefile also builds a copy with that fix taken out, which must
fail with its own counterexample.

Message model
-------------

messages.m holds one channel with two banks of two rows. The neighbor sends
three requests of any type, bank and row and two write lines, in any order
that the handshake allows. The block keeps up to two requests, binds the k-th
line to the k-th write, opens and closes rows, issues column commands, sends
write data and runs the rate sequence at any point. Its choices are free
within its rules, so every order of service is explored. The DRAM side
raises an error on every message that its state does not expect.

The model checks the following:

- Each line is bound to one write, and the k-th line to the k-th write.
- Every WR is followed by the line of its own write.
- Column commands to one bank and row arrive in request order.
- ACT goes to a closed bank, PRE to an open one, column commands to the open
  row, and nothing reaches the DRAM between SRE and SRX.
- No request or line is transferred while ck_core is stopped.
- From every reachable state, a state is reachable in which every request has
  been served (rumur liveness), and no state is stuck.

It leaves out timing, the second channel, slot reuse (three requests and two
lines never reuse a slot), the timing-set load and the resets.

Selector model
--------------

selector.m models one channel with a window of three entries, two banks of
two rows and one step per ck_core cycle, with the registers of the RTL
pipeline. Each entry holds bank, row, type, line_ready, the registered hit
flag, has_pred and an age, and entries are kept in age order. The bank table
holds the open row, close_req, the per-bank aged-miss register and the tRAS
counter. The row decision (command, bank and row) and the column decision
(fire, type and bank) are registered, as row_cmd_q and col_fire_q are in the
RTL. The selector also holds the direction register, hold_count and
other_wait. In every cycle the environment may offer one request of any kind,
with or without its line, and may deliver the line of the oldest write that
is still without one.

The pipeline follows the RTL cycle by cycle:

- A row decision taken in cycle n reaches the bank table and the hit flags at
  the end of cycle n + 1. In cycle n + 1 the bank of a PRE is masked for ACT,
  PRE and REFPB and for column commands, every ACT is held off after an ACT,
  and the bank of a column command is held off for a PRE.
- An ACT sets the hit flag of its own entry only. A later entry to the same
  bank and row is allocated with has_pred set, and it takes the hit flag in
  the cycle after its predecessor's column command.
- The hit flag of a new entry is forwarded from the registered row decision.
- The aged-miss flags are registered, and close_req is registered from them,
  so an aged miss raises close_req two cycles after the cycle in which it is
  seen, and not in the cycle after the bank's PRE. The aged miss is an entry
  that misses, is not a write without its line, has no predecessor, is not
  taking its hit flag (from a predecessor's column command or from last
  cycle's ACT), has waited miss_age cycles, and has no older row hit in the
  channel that is neither a write without its line nor behind an older entry
  of its bank and row that still waits.
- The reads and writes waiting include the column command of the last cycle,
  because their counters take it a cycle late.
- A PRE follows its bank's ACT by at least 6 cycles, the floor that the RTL
  puts on a short tRAS.

Every other timer is at its shortest, which leaves only the masks above. A
RD is held off in the cycle after a WR and a WR in the cycle after a RD
(tWTR and tRTW of 2). The thresholds are miss_age 2, dir_wait 2, dir_hold 3,
write_high 2 and write_low 1. Ages saturate at 2, which is enough for every
comparison. Where the RTL precharges the lowest bank of several, the model
may take any of them.

The model checks the following:

- Every registered hit flag of an entry without a predecessor equals the
  compare of its row with the open row, and the flag of an entry with a
  predecessor is set only for an open row.
- An entry takes its hit flag from a predecessor only in the cycle after
  that predecessor's column command, and every ACT marks exactly one entry.
- No column command goes to a bank that, as the DRAM sees it, is closed or
  open to another row.
- No column command passes an older request to its bank and row.
- A row command and a column command never name the same bank in one cycle,
  and a bank takes no command in the cycle after a row command to it.
- No ACT or REFPB goes to an open bank and no PRE to a closed one.
- The oldest entry issues its column command within 23 cycles of becoming
  the oldest. A waiting entry either becomes the oldest or issues, so this
  bounds every wait and rules out deadlock and livelock.

Murphi checks safety only, so the bounded wait is an invariant on a counter.
The neighbor must deliver a write's line within 2 cycles of its request,
which stands in for a neighbor that offers every line. No aged miss can
then be younger than a write still without its line, so the model never
reaches the case of an older hit held behind such a write. The model
without that part of the older-hit rule passed with the same 2,568,731
states (run 22). The bench's lineless_hit test covers the case.

The model leaves out refresh (the forced and opportunistic REFPB and the
refresh close request), because with refresh the model ran past five
minutes. The hold of ACT and PRE behind a forced REFPB is written in but is
not reached. It also leaves out bank groups, tRRD, tFAW, every timer value above
the shortest, ECC severity reads, the close request of the rate sequence,
self-refresh, the ready accounting of the request port, and the queue SRAM
and encoder stages. The window is 3 entries deep instead of WINDOW_DEPTH,
with 2 banks instead of 16. That is the smallest size at which requests
collide.

Results
-------

The figures below are from one run of ``make model`` at b7b4d47 with rumur v2025.02.02
(the Debian package), options ``--threads 2 --pack-state off
--deadlock-detection stuck``, and the generated C compiled with ``-O2
-mcx16``. A failing run stops at its first counterexample, and its state
count changes from run to run because the two threads search in parallel.

.. list-table::
   :header-rows: 1

   * - model
     - fix taken out
     - result
     - states
     - run time
   * - messages
     -
     - pass
     - 190,662
     - 1 s
   * - messages_no_line_index
     - line index held by the entry
     - WR carries the line of another write
     - 4,004
     - 1 s
   * - messages_no_ready_drop
     - ready low during the rate sequence
     - line transferred while ck_core is stopped
     - 823
     - below 1 s
   * - selector
     -
     - pass
     - 2,568,731
     - 164 s
   * - selector_no_forward
     - hit flag forwarded from the registered row decision
     - hit flag does not match open row
     - 119,437
     - 4 s
   * - selector_any_aged_close
     - no older hit in the channel for the aged close request
     - bounded wait exceeded
     - 2,993,154
     - 191 s
   * - selector_no_dir_hold
     - dir_hold
     - bounded wait exceeded
     - 1,391,637
     - 87 s

The bound of 23 cycles was checked only as a limit that passes. Whether a
lower limit also holds under the new pipeline was not run.

Counterexamples
---------------

Each counterexample is named for the directed test that covers it.

wr_line_reorder
   W0 to bank 1 row 1 is accepted, lines L0 and L1 arrive, and W1 to bank 0
   row 0 is accepted. Bank 0 opens first and W1 issues, but the encoder takes
   the head of the bound lines, L0, so W1 writes the data of W0. The checker
   ends with::

      Rule "ACT", b: 0, r: 0 fired.
      Rule "column command", t: 1 fired.
      Rule "write data" fired.
      WR carries the line of another write

rate_switch_line_in_flight
   A write and a read fill the request queue, a rate sequence starts, SRE
   issues and ck_core stops. With wd0_ready still 1, the neighbor transfers a
   line that no register captures, and every later write would take the
   wrong line::

      Rule "rate request" fired.
      Rule "SRE" fired.
      Rule "rate change" fired.
      Rule "line transfer" fired.
      line transferred while ck_core is stopped

alloc_in_act_cycle
   R0 to bank 1 row 1 is allocated on a closed bank. In the next cycle ACT
   bank 1 row 1 issues and R1 to the same row is allocated with its flag from
   the bank table of that cycle, so R0 has hit=1 and R1 hit=0. A third read
   R2 to the same row gets hit=1. R2 may not pass R1, R1 is never
   column-eligible, and no PRE is offered while R2 hits, so bank 1 stays
   stuck until the miss-age close request of R1 breaks it. The checker stops
   at the wrong flag::

      Rule "cycle", arrive: true, b: bank_t_1, r: row_t_1, write: false ...
      entry[0].hit:true
      entry[1].row:row_t_1
      entry[1].hit:false
      bank[bank_t_1].open:true
      bank[bank_t_1].row:row_t_1

two_aged_misses_one_bank
   Bank 1 holds R to row 1 (oldest), W to row 1 and W to row 0, all with
   their lines and aged past miss_age. The aged miss to row 0 raises the close
   request whenever row 1 is open, so the cycle repeats every three cycles and
   R never issues:

   .. list-table::
      :header-rows: 1

      * - cycle
        - bank 1
        - row command
      * - n
        - closed
        - ACT row 1
      * - n + 1
        - row 1 open, not ready
        -
      * - n + 2
        - row 1 open, close request
        - PRE
      * - n + 3
        - closed
        - ACT row 1

   Under the rule of the RTL, R is an older row hit whenever row 1 is open,
   so neither write raises the close request and R issues.

lone_write_read_stream
   W to bank 0 row 1 is the oldest entry, with its line, and reads to bank 1
   row 1 arrive every four cycles. In read direction W waits dir_wait and the
   direction turns to write, but the last command was a RD, so W is held off
   for the turnaround. In that same cycle one write is waiting, which is at
   write_low, and reads are waiting, so the direction turns back to read. W
   never issues. With dir_hold above tRTW and tWTR the write direction is
   held long enough for W to issue.

   The case of writes above write_high with a read past dir_wait does not
   starve in this model, even with dir_hold 0 and write_low 0 (a separate run,
   2,223,464 states, no error). A window of three entries holds at most two
   writes beside the read, so the case should also be run as a directed test
   at full WINDOW_DEPTH (read_past_dir_wait_high_writes).

Rules for the specification
---------------------------

The models had to decide the rules below. The RTL and the testbench follow
them.

#. The hit flag of a new entry is taken from the bank state after the row
   decision of the previous cycle, which the bank table has not applied yet.
   An ACT sets the flag of its own entry only. A later entry to the same bank
   and row that arrives before the row's ACT takes the flag in the cycle
   after its predecessor issues, and one that arrives while the row is open
   has it at once.
#. A close request is registered in every cycle from registered aged-miss
   flags, so it takes effect two cycles after its cause and ends two cycles
   after it. Its aged-miss part is set only for an open bank and not in the
   cycle after the bank's PRE.
#. An aged miss raises the close request only when no row hit older than it
   waits anywhere in the channel. A write without its line counts neither as
   the miss nor as the older hit. An entry behind an older entry of its bank
   and row that still waits is not counted as the older hit, since it cannot
   issue. An entry behind an older entry of its bank and row, and an entry
   whose hit flag is being set, are not counted as the miss.
#. A bank is precharged for a miss only when no entry has its hit flag set
   for that bank. A write without its line counts as a hit, so it holds the
   bank open until the close request.
#. Row commands are chosen in this order: REFPB to the bank next in turn when
   it is closed and a refresh is owed, PRE for a close request, ACT for the
   oldest entry whose bank is closed, PRE for the oldest miss. While a forced
   REFPB waits with its bank closed, no ACT or PRE is chosen, except in the
   cycle after the bank's PRE.
#. ACT opens the row of the oldest entry of the bank, passing over writes
   without their line and the entries behind them in their row.
#. A column command goes to the oldest entry that hits, is of the current
   direction, has its line if it is a write, and has no older entry to the
   same bank and row. Its bank must be ready and free of a close request.
#. Write counts for write_high and write_low include only writes whose line
   is bound.
#. The direction rule reads the window as it stands at the start of the
   cycle. The request allocated in the same cycle only sets the direction
   when the window holds no entry of either type.
#. dir_hold must be longer than tRTW and longer than tWTR, so that the type
   the direction changed to can issue before the write_low or dir_wait rule
   can turn it back.
#. Lines bind to the oldest write without a line, and the data of every WR
   is read from the line index held by its own entry.
#. A PRE to a bank waits until the data of every earlier WR to that bank has
   left, and SRE waits until all write data has left. tWR must therefore be
   larger than WL in both timing sets.
#. reqN_ready and wdN_ready are low from cycle R until after SRX, so that no
   transfer can fall in a cycle in which ck_core is stopped.
#. A line may be accepted before its write, and it then waits in the line
   store until the write arrives.

Differences from the RTL
------------------------

The selector model follows the close rule and the decision pipeline of the
RTL. Where several banks wait for a PRE, the model may take any of them,
while the RTL takes the lowest. The model keeps its entries in age order and
has no slot numbers, so slot reuse and the allocation target chosen a cycle
ahead are not modeled, and it allocates whenever a slot is free, which allows
more arrival patterns than the ready accounting of the request port. Refresh
in the selector is covered only by the bench.

Equivalent mutant of the direction counter
------------------------------------------

Mutant 90 of the sign-off mutants inverts bit 2 of the value that other_wait
keeps when it has saturated at 255 (rtl/selector.sv, the hold branch of
``other_wait <= other_wait + 8'd1``). That branch is taken only when
other_wait is 255, the direction does not change and entries of the other
type wait. It is unreachable for two reasons. The hold count is loaded only
when other_wait restarts at 0 and then counts down while other_wait counts
up, so their sum never exceeds 255, and other_wait reaches 255 only with a
hold count of 0. With a hold count of 0, a wait of 255 meets every dir_wait,
so the direction changes in that cycle. The mutant is therefore equivalent.

tests/mutants/mutant90.sby proves this by k-induction (depth 4) on the
selector as it stands in rtl/, with every input free in every cycle after a
reset, the timing set included. tests/mutants/mutant90_props.sv is bound
into the selector and asserts both the sum and the unreachable branch.
``make proofs`` runs it, and a result other than PASS fails the target.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - selector as in rtl/
     - PASS, basecase and induction, 3 s
   * - other_wait not cleared on a direction change (scratch copy)
     - FAIL, the sum assertion fails in step 3 of the basecase
   * - sum assertion removed (scratch copy)
     - UNKNOWN, induction fails at depth 4
