Interface
=========

pinyon_sched schedules commands for two GDDR7 channels. Each channel takes
read and write requests and 32-byte write lines from the memory-slice
neighbor on the west edge and drives one row command bus, one column command
bus and one write-data bus to the PHY on the east edge. A 32-bit AHB-Lite
slave on the north edge holds the DRAM timing parameters and the rate
request. N is the channel number, 0 or 1.

This page is the reference for verification. Cycle numbers count ck_core
cycles. A value "in cycle n" is the value that a register drives after the
rising edge that starts cycle n, and a transfer "in cycle n" is one that the
rising edge at the end of cycle n samples.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ck_hi
     - in
     - 1
     -
     - PHY PLL clock, 937.5 MHz, source of ck_core at full rate
   * - ck_lo
     - in
     - 1
     -
     - PHY divider clock, 468.75 MHz, source of ck_core at low rate
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - reset of the ck_core domain and the clock switch, active low
   * - reqN_valid, reqN_ready
     - in, out
     - 1, 1
     - ck_core
     - request handshake
   * - reqN_data
     - in
     - 64
     - ck_core
     - request word
   * - wdN_valid, wdN_ready
     - in, out
     - 1, 1
     - ck_core
     - write-line handshake
   * - wdN_data
     - in
     - 256
     - ck_core
     - write line, byte 0 in bits 7:0
   * - phyN_row_cmd
     - out
     - 3
     - ck_core
     - row command code
   * - phyN_row_bank
     - out
     - 4
     - ck_core
     - bank of ACT, PRE and REFPB, else 0
   * - phyN_row_addr
     - out
     - 17
     - ck_core
     - row of ACT, else 0
   * - phyN_col_cmd
     - out
     - 2
     - ck_core
     - column command code
   * - phyN_col_bank
     - out
     - 4
     - ck_core
     - bank of the column command, else 0
   * - phyN_col_addr
     - out
     - 9
     - ck_core
     - column of the column command, else 0
   * - phyN_col_tag
     - out
     - 32
     - ck_core
     - tag of the request, else 0
   * - phyN_wdata
     - out
     - 256
     - ck_core
     - write data, 0 when phyN_wdata_valid is 0
   * - phyN_wdata_valid
     - out
     - 1
     - ck_core
     - write data is on phyN_wdata
   * - phy_rate_lo
     - out
     - 1
     - ck_core
     - rate of the PHY and DRAM, 1 at low rate
   * - slice_rate_lo
     - out
     - 1
     - ck_core
     - rate for the memory-slice neighbor, equal to phy_rate_lo
   * - hclk
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ck_hi and ck_lo
   * - hresetn
     - in
     - 1
     - asynchronous
     - reset of the hclk domain, active low
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - scan_clk
     - in
     - 1
     -
     - test clock, 100 MHz, shift only
   * - test_mode
     - in
     - 1
     - static
     - 1 in test; passes scan_clk to every clock root
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - scan chains; scan_out is 0 in the RTL, before stitching

In functional use test_mode and scan_en are 0 and scan_in is ignored.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - write
     - 1 for a write, 0 for a read
   * - 62
     - sev
     - on a read, 1 asks for an ECC severity read (RDS); ignored on a write
   * - 61:58
     - bank
     - bank group in 61:60, bank within the group in 59:58
   * - 57:41
     - row
     - row address
   * - 40:32
     - column
     - column address of one 32-byte access
   * - 31:0
     - tag
     - returned unchanged on phyN_col_tag with the column command

Commands
--------

.. list-table::
   :header-rows: 1

   * - phyN_row_cmd
     - name
     - meaning
   * - 0
     - NOP
     - no row command
   * - 1
     - ACT
     - open row phyN_row_addr in bank phyN_row_bank
   * - 2
     - PRE
     - close bank phyN_row_bank
   * - 3
     - PREA
     - close every bank
   * - 4
     - REFPB
     - refresh bank phyN_row_bank
   * - 5
     - SRE
     - enter self-refresh
   * - 6
     - SRX
     - leave self-refresh

Code 7 is never driven.

.. list-table::
   :header-rows: 1

   * - phyN_col_cmd
     - name
     - meaning
   * - 0
     - NOP
     - no column command
   * - 1
     - RD
     - read of one 32-byte access
   * - 2
     - WR
     - write of one 32-byte access, data WL cycles later
   * - 3
     - RDS
     - read that also collects the on-die ECC severity

Every field of a bus that carries NOP is 0. Each request leads to exactly one
column command, with its bank, column and tag. A read with sev set leads to
RDS, any other read to RD, and a write to WR.

Write data
----------

A WR in cycle n is followed by its line on phyN_wdata with phyN_wdata_valid
set in cycle n + WL, and by nothing else. phyN_wdata_valid is 0 in every cycle
that no WR calls for.

Write lines bind to write requests in order of arrival on each channel: the
k-th line accepted on wdN belongs to the k-th write request accepted on reqN,
counted from the end of the last core reset. A line may arrive before or after
its request. The block holds up to 128 lines and up to 64 requests on each
channel, of which at most WINDOW_DEPTH are waiting for their column command.

Handshakes
----------

A request or line is transferred in a cycle in which valid and ready are both
1. ready is a register output and may fall in any cycle. Once the sender has
raised valid it keeps valid and the data unchanged until the transfer. The
block never depends on valid to raise ready.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - requests that meet on
     - outcome
   * - one bank and one row (any columns, reads and writes alike)
     - column commands in order of arrival
   * - one bank, different rows
     - order is free
   * - different banks
     - order is free
   * - one address, read after write or write after read
     - in order of arrival, since the row is the same
   * - one queue slot or line slot
     - a slot is reused only after its command has left the block; not visible at the ports

The two channels are independent. A write whose line has not arrived waits,
and holds back every later request to its bank and row.

DRAM timing rules
-----------------

Each channel obeys the rules below, with the parameters of its active timing
set. "From X to Y at least t" means that the cycle of Y minus the cycle of X is
at least t. A bank is open from its ACT to the next PRE or PREA, else closed.

.. list-table::
   :header-rows: 1

   * - command
     - rules
   * - ACT b
     - b closed; from the last PRE of b or PREA at least tRP; from the last REFPB b at least tRFCpb; from the last ACT of any bank at least tRRD; from the fourth ACT back at least tFAW; from SRX at least tXS
   * - PRE b
     - b open; from ACT b at least tRAS; from the last RD or RDS to b at least tRTP; from the last WR to b at least tWR
   * - PREA
     - the PRE rules for every open bank; from SRX at least tXS
   * - REFPB b
     - b closed; from the last PRE of b or PREA at least tRP; from the last REFPB b at least tRFCpb; from SRX at least tXS
   * - RD, RDS, WR to b
     - b open with the request's row; from ACT b at least tRCD; from the last column command in b's group at least tCCD_L; from the last column command at least tCCD_S
   * - RD, RDS
     - from the last WR at least tWTR
   * - WR
     - from the last RD or RDS at least tRTW
   * - SRE
     - every bank closed; from the last PRE or PREA at least tRP; from the last REFPB at least tRFCpb
   * - SRX
     - from SRE at least tCKESR
   * - between SRE and SRX
     - no command but NOP on either bus

After an SRX the rules count only the commands since it. No rule spaces a
REFPB from an ACT to another bank. A row command and a column command in one
cycle never name the same bank.

Refresh
-------

Each channel counts refresh intervals of tREFI cycles from the end of its
startup PREA and from each SRX, and stops counting from SRE to SRX. After a
startup SRX, the PREA starts the count again. Every
interval adds one owed refresh. Each REFPB pays one, and REFPBs go to banks
0, 1, ..., 15, 0, ... in turn, continuing across self-refresh and starting at
bank 0 after a core reset. SRE clears the owed count. The owed count never
exceeds the postponement limit plus one: at the limit, the bank that is next
in turn is closed and refreshed ahead of other traffic to it. Once that bank
is closed, no ACT or PRE to another bank issues until its REFPB, except in the
cycle after the bank's PRE.

Latency and throughput
----------------------

A read that hits an open row on an idle channel, transferred in cycle 0,
issues its column command in cycle 5 (at most 6). With row hits spread over
the four bank groups, tCCD_S of 1 and requests and lines offered in every
cycle, each channel issues a column command in every cycle, 32 bytes per
cycle per channel.

Scheduling rules that bound waiting
-----------------------------------

The selector may reorder requests to different rows or banks. These rules
bound how long any request waits:

- A bank has a close request while its refresh is forced, while the channel
  is entering self-refresh, or while a row miss to it has waited at least
  miss_age cycles and no row hit older than that miss waits anywhere in the
  channel. Counted as the miss is only an entry that is not a write without
  its line, has no older entry to its bank and row, and whose hit flag is not
  being set. Counted as the older hit is only an entry that is not a write
  without its line and has no older entry to its bank and row still waiting.
  The close request is registered from these causes in every
  cycle, and its aged-miss part is set only for an open bank and not in the
  cycle after the bank's PRE. A bank issues no column command while it has a
  close request.
- A bank with an open row is precharged for a miss only when no waiting
  entry hits its open row, or when it has a close request. A PRE follows the
  bank's ACT by at least the larger of tRAS and 6 cycles, and waits for the
  write data of every earlier WR to the bank.
- Row commands whose timing rules are met are chosen in this order: a forced
  REFPB to the bank next in turn, PRE for a close request, ACT for the oldest
  entry of a closed bank that is neither a write without its line nor behind
  one in its row (the row of that entry), PRE for a miss, and an
  opportunistic REFPB when the bank next in turn is closed and no waiting
  entry needs it. While a forced REFPB waits with its bank closed, no ACT or
  PRE is chosen, except in the cycle after the bank's PRE.
- A column command goes to the oldest entry that hits, is of the current
  direction, has its line if it is a write, has no older entry to the same
  bank and row, and whose bank meets its timing and has no close request.
- Column commands follow a registered direction, read or write. The direction
  is held for at least dir_hold cycles after a change while entries of that
  type are waiting. After that it changes when the oldest entry of the other
  type has waited dir_wait cycles (counted from the later of its arrival and
  the last change), when writes waiting reach write_high in read direction,
  or when writes waiting fall to write_low in write direction with reads
  waiting. Writes waiting are those whose line is bound. The direction
  changes at once when no entry of the current type waits and one of the
  other type does. When neither type waits, the direction is taken from the
  request that is being accepted, in the same cycle, so a row-hit read after
  a write keeps the latency above. A write sets it only if its line binds in
  that cycle. The direction in cycle n governs the column commands on the
  pins in cycle n + 3.
- SRE waits until the write data of every WR has left.
- A REFPB never issues in the cycle after an ACT, nor less than tRP after a
  PRE or PREA to any bank, so the first-legal-cycle rule below does not cover
  REFPB.

dir_hold must exceed tRTW and tWTR, and tWR must exceed WL, in both timing
sets. tREFI must exceed tRFCpb and tRP + max(tRAS, tRTP, tWR) + 18 in both
timing sets. The reset values meet all three.

On a channel with no competing traffic, a request's ACT, PRE and column
command each issue in the first cycle that the timing rules allow, and no
earlier than cycle t + 5 for a request transferred in cycle t (for a write,
the later of its own and its line's transfer). With reads waiting, the first WR
comes no earlier than dir_wait + 3 cycles after the oldest write's transfer,
and within tRTW + 12 cycles once writes waiting reach write_high or that wait
has ended. SRX is held to the tCKESR of the set that the rate sequence
loads, counted in ck_core cycles.

Every request is served within 4,096 cycles of its transfer when the timing
parameters are the reset values. A write whose line arrives later, and every
later request to its bank and row, count from the line's arrival.

Registers
---------

Registers are 32 bits wide and accessed as words (hsize 2, haddr[1:0] 0).
Reserved bits read 0 and ignore writes. The two timing sets have the same
layout. Set 0, at 0x000, is used at full rate and set 1, at 0x020, at low
rate, with each value in cycles of that rate's ck_core.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - set 0 reset
     - set 1 reset
   * - 0x00
     - TIM0
     - 7:0 tRCD, 15:8 tRP, 23:16 tRAS, 31:24 tRRD
     - 14, 14, 30, 4
     - 7, 7, 15, 2
   * - 0x04
     - TIM1
     - 7:0 tFAW, 15:8 tCCD_L, 23:16 tCCD_S, 31:24 tRTW
     - 16, 2, 1, 10
     - 8, 1, 1, 5
   * - 0x08
     - TIM2
     - 7:0 tWTR, 15:8 tRTP, 23:16 tWR, 28:24 WL
     - 8, 4, 20, 6
     - 4, 2, 10, 4
   * - 0x0C
     - TIM3
     - 7:0 tRFCpb, 15:8 tXS, 23:16 tCKESR
     - 60, 64, 8
     - 30, 32, 4
   * - 0x10
     - REF
     - 15:0 tREFI, 19:16 postponement limit
     - 224, 8
     - 112, 8
   * - 0x14
     - POL0
     - 7:0 miss_age, 15:8 dir_wait, 23:16 dir_hold
     - 64, 48, 24
     - 32, 24, 12
   * - 0x18
     - POL1
     - 5:0 write_high, 13:8 write_low
     - 24, 8
     - 24, 8

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x040
     - CTRL
     - read, write
     - 0 rate_req (1 low rate, reset 0); 8 go, write 1 to start a rate sequence, reads 0
   * - 0x044
     - STATUS
     - read
     - 0 actual rate (phy_rate_lo), 1 busy, 2 loaded, 3 channel 0 in self-refresh, 4 channel 1 in self-refresh

Timing fields of 0 act as 1, and tRP, tRCD, tRRD and tRFCpb below 2 act as
2. WL lies in 2 to 31, and 0 or 1 acts as 2. The
postponement limit lies in 1 to 15, and 0 acts as 1. write_low must be below
write_high. Every other address in 0x000 to 0xFFF, any other hsize, an
unaligned address, a write to STATUS and a write of go while busy is 1 get an
ERROR response and change nothing. Responses have no wait state, except that
a write of CTRL may have one ahead of its OKAY or ERROR response, and that a
transfer at the end of hresetn gets one, as described under Resets.
An ERROR response takes two cycles, as AHB-Lite requires. htrans[0] is not
read, since IDLE and BUSY both mean no transfer and NONSEQ and SEQ are served
alike.

STATUS shows the ck_core side through synchronizers, so it lags by up to four
hclk cycles. busy is 1 from the end of the data phase of a go write until the
end of the sequence, when the ports may be ready again. A request port then
stays not-ready while WINDOW_DEPTH requests of its channel wait for their
column command. loaded is 1 once the ck_core copy holds a timing set after the
last core reset.

Timing-set loads
----------------

The ck_core side keeps one copy of the active set. It loads the copy after a
core reset and during each rate sequence, by a handshake with the hclk side.
The copy is the content of the set's registers at one hclk edge during the
load, so a register write that completes during a load may or may not be
included. A write is always included in the next load that starts after its
data phase has ended. New register values have no effect until the next load.

Rate sequence
-------------

A write of CTRL with go set starts a rate sequence towards the rate_req
written with the go. The
sequence is the only way to change the rate and the only way to apply new
timing values, so a go with rate_req equal to the actual rate runs the same
steps without the clock change. On the ck_core side it runs as follows.

#. In one cycle (R) reqN_ready and wdN_ready fall on both channels. They stay
   low until the last step.
#. Each channel closes its open banks and issues SRE. Queued requests and
   lines stay in the block.
#. Once both channels are in self-refresh, phy_rate_lo and slice_rate_lo take
   the new rate, in one cycle (P).
#. At least 8 cycles after P, ck_core changes source. ck_core then carries no
   pulse, high or low, shorter than 533 ps (half the full-rate period), and
   may stay low for several cycles of either clock.
#. The new rate's set is loaded, and each channel issues SRX no earlier than
   tCKESR after its SRE, counted in ck_core cycles.
#. reqN_ready and wdN_ready may rise again once each channel is tXS past its
   SRX and at least 16 cycles of the new clock have reached ck_core.

The neighbor may keep valid and data asserted throughout, and switches its
own clock within the window in which the ready signals are low. Queued
requests are served after the sequence, with the ordering and binding rules
above holding across it. A sequence needs hclk running, for the load.

Resets
------

Both resets are asynchronous at the pin and are synchronized in every domain
that they clear, so the clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks that must run
   * - core_rst_n
     - 16 cycles of ck_lo (34.2 ns)
     - ck_hi, ck_lo
   * - hresetn
     - 8 cycles of hclk (20 ns)
     - hclk
   * - system reset (hresetn low during a core reset)
     - core_rst_n low for 16 cycles of ck_lo (34.2 ns) after hresetn falls
     - ck_hi, ck_lo, hclk

The rate (phy_rate_lo, slice_rate_lo and the source of ck_core) and the
self-refresh state of each channel are cleared only by a system reset, in
which hresetn is low at some time during a core reset. Power-up and a reset
of the whole chip give a system reset, and they reset the PHY and the DRAM as
well, so the block can then start at full rate with the DRAM out of
self-refresh. Neither reset alone may clear that state. After hresetn alone
the traffic continues, and after core_rst_n alone the DRAM is still set for
the rate in use and may be in self-refresh. An hresetn that falls later in a
core reset than the table allows is not permitted, because the clock switch
and the ck_core side could then take it differently. An hresetn that overlaps a core
reset is permitted only where the PHY and the DRAM are reset with it, since
the block then leaves self-refresh state without an SRX.

A channel is in self-refresh from the cycle after its SRE is driven on
phyN_row_cmd up to the cycle in which its SRX is driven. A command that a
reset removes before it reaches the pins does not count.

core_rst_n alone keeps the rate and the source of ck_core, drives NOP on every
bus and discards every queued request and line. The neighbor's request and
line senders share the same reset, so both streams restart together and the
first line after the reset belongs to the first write after it. After the
reset the ck_core side loads the set of the rate in use. Then each channel
that was in self-refresh issues SRX, no earlier than tCKESR after the reset
ends, and issues PREA tXS + 1 cycles after the SRX. Every other channel
issues PREA as its first command, no earlier than the largest of tXS, tRAS,
tRTP, tWR, tRFCpb, tRRD, tFAW, tCCD_L, tCCD_S, tRTW and tWTR after the load,
since the reset can fall just after an SRX, ACT, RD, WR or REFPB has reached
the pins, and the first ACT and column command after the PREA are spaced from
those commands too. reqN_ready and wdN_ready of
both channels stay 0 during the reset and until tRP has passed after the
PREAs of both channels. In the cycle in which core_rst_n falls and up to
three cycles after it, the ports may still take transfers, which the reset
discards, and commands may still reach the pins. The load needs hclk
running, so with hclk stopped the ports stay not-ready. With hresetn low it
takes the reset values.

A go still waiting when the reset starts is dropped, so that no go runs twice,
and the AHB side sees busy fall. A go whose data phase ends less than seven
hclk cycles after core_rst_n falls may be dropped or run after startup, and a
later one runs after startup. A rate sequence that the reset interrupts ends as follows, with the
steps numbered as under Rate sequence.

.. list-table::
   :header-rows: 1

   * - core_rst_n falls
     - after the reset
   * - with no sequence in progress
     - startup at the rate in use
   * - in step 1 or 2
     - the sequence is abandoned, and startup runs at the old rate
   * - in step 3 or 4, before the select of ck_core changes
     - the select of ck_core changes 8 cycles after the reset ends, the load
       starts 22 cycles later, and startup runs at the new rate
   * - in step 4, less than 22 cycles after the select of ck_core changes
     - the load waits 22 cycles after the reset ends, then startup runs at
       the new rate
   * - in step 5 or 6
     - startup at the new rate

In steps 3 and 4 both channels are in self-refresh, so both issue SRX before
PREA.

A system reset returns ck_core to ck_hi, sets phy_rate_lo and slice_rate_lo to
0, takes both channels out of self-refresh state, and otherwise acts as both
resets alone. Startup then runs at full rate with PREA as the first command
of each channel.

hresetn alone returns every AHB register to its reset value and drops a go
that has not yet reached the ck_core side. It changes neither the ck_core
copy nor a load that the hclk side has already taken up, which completes
with the values that it started with, nor the rate or the traffic. A load
that the hclk side has not yet seen when hresetn falls takes the reset
values. A load is never a mix of old and reset values.

Masters must drive htrans IDLE while hresetn is low, as AHB-Lite requires.
The internal reset of the hclk domain starts after the second hclk edge that
samples hresetn low and ends after the second edge that samples it high. A
transfer whose data phase ends at one of the first two edges that sample
hresetn low is performed, and one still in its data phase after them is
abandoned. A go performed then may run or be dropped. From the third edge that samples hresetn low up to the first edge
that samples it high, hreadyout is 1 and hresp is 0. A transfer whose address
phase ends at or after the first edge that samples hresetn high is performed.
Its data phase is extended by wait states until the internal reset has ended,
which gives one wait state to a transfer whose address phase ends at that
first edge.

Test
----

With test_mode at 1, scan_clk clocks every register of both domains except
the clock switch's select registers, and every clock gate is open. Scan
chains are inserted after synthesis, 16 of them, none of which mixes
ck_core and hclk registers.

During scan shift, test_mode and scan_en are held at 1, and both resets
(core_rst_n and hresetn) are held inactive at 1, from before the first
scan_clk edge until after the last. Test mode bypasses the reset
synchronizers, so a reset asserted during shift would clear registers
directly and corrupt the chains. With scan_en at 1 every scan register loads
from its chain input, so the functional and AHB inputs, and the values
crossing between hclk and ck_core registers, are not captured during shift.
In capture, the first stage of u_system_reset_sync loads a ck_hi register
that is on no chain, so test patterns must mask it (review finding DR-25).
