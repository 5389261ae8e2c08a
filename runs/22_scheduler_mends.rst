Run 22: scheduler mends at the ports, laid out again
====================================================

RTL change
----------

Four faults of the scheduler at the ports were mended in one change of the
RTL (20d3526). Each was reproduced by a new bench test on the RTL of release
1.3 (a79ab25) before the change and passes after it.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test, result on a79ab25
   * - a forced refresh held off by row-miss traffic; the owed count grew
       without bound (88 to 108 at low rate)
     - the forced REFPB needs ref_ok, which needs no ACT, PRE or PREA in the
       previous cycle and tRP after any PRE, and with misses spread over the
       banks an ACT or PRE of another bank came almost every cycle
     - while a forced refresh waits with its bank closed, the ACT and the PRE
       of other banks are held until its REFPB (selector force_wait)
     - refresh_force: "refresh: 10 refreshes owed, postponement limit 8" at
       cycle 1324, peaks of 12 to 17; mended peak 8
   * - a stale hit flag taken for an aged miss: a bank closed over waiting
       hits (case A), reads of other rows starved behind a write without its
       line (case B), a lone miss a cycle late (cases C1 and C2)
     - aged_miss took every entry whose hit flag was clear, which includes an
       entry behind a predecessor in its row, one being released by its
       predecessor's column command, the entry of last cycle's ACT, and a bank
       in the cycle after its PRE
     - the aged miss counts only an entry with no predecessor whose flag is
       not being set (hit_soon, act_pick_q), and aged_close is masked by
       closing_q
     - close_hits: "close request: PRE of bank 0 ... over tag c1000001, no
       aged miss or forced refresh" and "opened bank 0 2 times" (A); "wait:
       tag d0000003 waiting for 4097 cycles" (B); "column command of tag
       e0000001 in cycle 5427, legal from cycle 5426" (C1); C2 one cycle late
   * - the startup PREA after a core reset inside tRTP of a read
     - startup_wait was the largest of tXS, tRAS, tWR and tRFCpb
     - tRTP joins them (refresh_ctrl)
     - startup_reset: "tRTP: PREA of bank 3 after a read 60 cycles after,
       limit 250"
   * - phyN_wdata holding a line with phyN_wdata_valid 0 in the first cycle
       of a core reset
     - the write-data register loaded read_pending ? line : 0, and
       read_pending was still set in the first cycle of the reset
     - the register loads 0 while the reset is asserted (cmd_encoder)
     - reset_wdata: "write data: nonzero without phy_wdata_valid during a
       core reset", 4 of 11 resets at full rate and 7 of 9 at low rate

The bench's new PRE check (a PRE over a waiting hit needs a close request
that an aged miss with no settled older hit, or a forced refresh, explains)
also fails the old RTL in the rate, resets and random (seeds 1 and 2) runs.
The signoff command allows 12 bench runs, and all 12 were in use, so one run
can now name several tests; the new tests ride with collisions and resets.

One existing check failed on the mended RTL: the rate test read STATUS busy
0 at cycle 1584, in the fifth sequence, before any ready signal had risen.
The trace showed 32 requests waiting on each channel (WINDOW_DEPTH 32), so
the request ports were held by the full window, not by the sequence; with the
old RTL's order of service 29 were waiting and ready rose at 1580. The check
now also accepts busy falling while each request port faces a full window,
after the sequence's own conditions (SRE, SRX, tXS, rate and clock change),
and was seen to fail on two local edits of the bench (busy forced to 0 after
both SREs, and accept_en held at 0 for 60 cycles after busy fell). The
interface reference now says that a request port stays not-ready after the
sequence while WINDOW_DEPTH requests wait.

The lower bound on tREFI
------------------------

The interface reference now asks that tREFI exceed tRFCpb and
tRP + max(tRAS, tRTP, tWR) + 18 in both timing sets. The figure comes from
reasoning on the mended pipeline, in decision cycles, and was not simulated
at the bound. After a REFPB in cycle R, the next bank's close request is
registered by R + 2. That bank can still take a column command in R + 1 and
was opened no later than R - 1, so its PRE is legal from
R + max(tRAS - 1, tRTP + 1, tWR + 1). Up to 15 PREs of lower-numbered banks
with close requests may go first (the PRE pick takes the lowest bank). A PRE
of another bank may follow in the next cycle, before the refresh's bank reads
closed, and the REFPB waits tRP after it. The next REFPB therefore comes no
later than R + tRP + max(tRAS, tRTP + 2, tWR + 2) + 16. A refresh every
tREFI on average keeps the owed count within the limit plus one, since the
count is forced from the limit and one more interval is allowed. A bank
waiting for its own tRFCpb holds the rest, which tREFI above tRFCpb covers.
