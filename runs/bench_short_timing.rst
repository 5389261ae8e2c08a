Bench: short and zero timing values
===================================

No layout was made. The bench was changed at ee6487a and run with
``signoff run signoff/pinyon_sched.toml --only design,bench`` on three
copies of that tree, each with its own ``--out``: the RTL as committed, and
the RTL with one of two one-line faults. Both faults passed every bench run
of 11afca9.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - line
     - what it does at the ports
   * - ras_count
     - rtl/bank_state.sv, line 90: ``8'd4`` becomes ``8'd3`` for tRAS below 6
     - a PRE may follow its bank's ACT by 5 cycles, where the interface
       reference (Scheduling) asks for the larger of tRAS and 6
   * - at_least_one
     - rtl/config_sync.sv, line 49: ``value == 8'd0`` becomes ``value == 8'd1``
     - timing fields of 0 act as 0 rather than 1 (Registers): with tRP 0
       the ports become ready sooner after the startup PREA than tRP, which
       acts as 2, allows (Resets); with tXS 0 the startup PREA after a core
       reset in self-refresh comes 1 cycle after the SRX rather than tXS + 1
       = 2 (Resets)

What the bench missed and what changed
--------------------------------------

- The checker held a PRE to tRAS alone; only its first-legal-cycle
  bookkeeping knew the floor of 6 cycles, and no bench set had tRAS below 6
  where a PRE came right after an ACT. Every PRE is now held to the larger
  of tRAS and 6.
- The checker judged every rule by the register values as written, so a
  field of 0 allowed anything. It now judges by the set as the block acts on
  it (bench_pkg acting_set: timing fields of 0 act as 1; tRP, tRCD, tRRD and
  tRFCpb below 2 act as 2; WL below 2 acts as 2; a postponement limit of 0
  as 1). The policy fields (miss_age, dir_wait, dir_hold, write_high,
  write_low) are taken as written, since the interface reference gives them
  no such rule.
- Nothing checked that the startup PREA after a core reset in self-refresh
  comes tXS + 1 cycles after the SRX. The checker now does, by the set that
  the load after the reset delivered.
- Test short_timing, in the resets run: a read of another row right behind
  a read to a closed bank, with tRAS 0 and then 5 and tRCD, tRTP and tRP 0,
  so that only the 6-cycle floor holds the PRE back (the test fails its
  stimulus if the checker's first legal cycle for that PRE is not the ACT's
  cycle plus 6); then every timing field of both sets 0 except tCKESR (200,
  so that a core reset lands between SRE and SRX) and tREFI (65,535), a
  rate sequence to the same rate, a core reset once both channels have
  issued SRE, and 40 requests a channel after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - bench runs passing
     - cases that fail
   * - as committed
     - 18 of 18 (115 s)
     - none; the PRE of bank 6 comes 6 cycles after its ACT on both
       channels with tRAS 0 and with tRAS 5
   * - ras_count fault
     - 16 of 18
     - resets run: core reset alone at low rate in mid-traffic (1 error),
       core reset inside a sequence at low rate (6), core reset at low rate
       with hclk stopped (5), both tRAS cases of short_timing (2 each, PRE 5
       cycles after its ACT), the zero-field case (10); random seed 2 (PRE
       5 cycles after its ACT). All are the PRE floor.
   * - at_least_one fault
     - 17 of 18
     - resets run: both tRAS cases of short_timing (2 each: ready before
       tRP after the startup PREA), the zero-field case (2: startup PREA 1
       cycle after the SRX)

``make rate-switch``, which uses the same checker, passes at ee6487a
(969 and 969 requests).

To repeat a fault: copy the tree, apply the line above with sed, and run
``signoff run signoff/pinyon_sched.toml --only design,bench --out DIR`` from
the copy.

What no output shows
--------------------

Of the second fault, the RTL reads the decoded fields raw in three places:
the settle counter, which loads tRP at a startup PREA and tXS at an SRX, the
startup wait, and the tCKESR compare. Everywhere else it reads them through
compares in which 0 and 1 give the same result (one cycle short with a floor
of 1, above 1, below 2, below 6). The bench sees the settle counter through
the two rules above. Three effects remain that the interface reference
allows either way, so no output can show them as faults (read from the RTL,
not simulated):

- after the SRX of a rate sequence, tXS 0 lets the channel start
  scheduling one cycle sooner than tXS 1 does, and both meet the lower bound
  of tXS, which acts as 1;
- the startup wait of a channel not in self-refresh is 0 rather than 1
  cycle only when all eleven of its fields are 0, and the interface gives
  that PREA only a lower bound from the load, which does not show at the
  ports;
- tCKESR 0 and 1 differ only while the cycle count since the reset is still
  0, before the load after the reset can have arrived.
