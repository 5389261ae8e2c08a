Design review
=============

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. Each fault below was shown by
a failing case and fixed in the plan, except where the last column says
otherwise. Bench runs are named by their +test argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Hits to the open row of bank 3 keep arriving, so its PRE never issues. Forced refresh, an older miss to another row and self-refresh entry wait without bound.
     - high
     - Registered per-bank close request, raised by refresh at its limit, by self-refresh entry and by an aged miss. The bank's entries lose column eligibility until it has been precharged.
     - bench collisions (hot row with refresh at its limit), rate (hot row at a switch); refresh check of the DRAM monitor
   * - DR-2
     - Reads to bank 2 row A arrive in cycles 0, 1 and 2. ACT A issues in cycle 2 while R1 is allocated with the closed-bank hit flag, and the in-order rule then deadlocks the bank. A PRE in the allocation cycle gives the mirror fault.
     - high
     - The ACT or PRE of the allocation cycle is applied to the entry being written.
     - bench collisions; selector model counterexample
   * - DR-3
     - W1 (miss) and W2 (hit) bind to L1 and L2. W2 issues first and takes the head of the binding FIFO, L1.
     - high
     - Each write entry holds its 7-bit line index from binding. A FIFO of unbound writes serves late lines. The index travels with the WR through the WL delay.
     - bench binding; scoreboard data check in every run
   * - DR-4
     - ck_core stops at a rate switch while wdN_ready stays 1, so the neighbor counts transfers that never happened.
     - high
     - Ready signals fall before the switch and stay low until a fixed number of cycles after the new clock starts. phy_rate_lo and slice_rate_lo change only inside that window.
     - bench rate; rate-switch simulation on RTL and netlist
   * - DR-5
     - Under a stream of row-hit reads a lone write never becomes the oldest eligible entry and keeps its bank open.
     - medium
     - Registered read/write direction rule with a wait limit and write watermarks.
     - bench collisions (lone write under a read stream)
   * - DR-6
     - hresetn just after a timing-set load starts clears registers that the ck_core side is still sampling.
     - medium
     - The load reads a holding copy that is written only while no load is pending and that hresetn does not clear.
     - bench resets (hresetn in each cycle of a load)
   * - DR-7
     - A core reset alone at low rate leaves an after-state that cannot be specified.
     - medium
     - The specification states it: full rate, ports not ready until the set is loaded, PREA first, actual rate in STATUS.
     - bench resets (core reset alone, hclk running and stopped at full rate, hclk stopped at low rate)
   * - DR-8
     - With only one PHY clock defined per mode, the other side of the clock switch is unclocked and CI fails at placement.
     - medium
     - Both PHY clocks in both functional modes, ck_core's master chosen by case analysis on the enable registers.
     - CI: check_setup after placement; signoff --early
   * - DR-9
     - A throughput goal of 60.8 bytes per cycle accepts 57 GB/s.
     - low
     - Goal of 64 bytes per cycle over the sustained streaming window; mixed traffic reported beside it.
     - bench workload, goal bench_bytes_per_cycle
   * - DR-10
     - After a write the registered direction is write, so a row-hit read on an idle channel waits for the switch and misses the six-cycle limit.
     - high
     - With no entry of the current direction waiting, the direction is taken from the request being allocated.
     - bench latency (after a read and after a write)
   * - DR-11
     - An outline sized before the scan swap and with 2,670 um2 of macros starts at 56 to 57.5%, not 53%.
     - high
     - Outline from the synthesis area plus the scan swap and the exact macro area.
     - floorplan rules script in CI
   * - DR-12
     - East pins on M4 cannot be reached over the flush east macro column.
     - medium
     - East pins on M6 only.
     - floorplan rules script in CI; placement and global route
   * - DR-13
     - The four-high line SRAM column with a mid-height gap does not fit a 53% core.
     - medium
     - No gap; the switch stands in the pin channel. The floorplan checks the column's height against the core.
     - floorplan script (fails on a short core)
   * - DR-14
     - Each of the 640 SRAM data inputs misses hold by about 32 ps at FF, and no budget held the repair cells.
     - low
     - Feeding registers share the SRAMs' tree leaves; two hold cells per input are counted in the pin channel.
     - sign-off hold at FF in every mode
   * - DR-15
     - WINDOW_DEPTH sized on the synthesis count misses the cell target by the cells added after synthesis.
     - low
     - WINDOW_DEPTH set from the synthesis count with a stated allowance, checked after hold repair.
     - cell counts in runs/
   * - DR-16
     - Two requests to different rows of one bank have both waited past miss_age. Each raises the close request while the other's row is open, so the bank is closed again before either column command issues, for ever.
     - high
     - An aged miss raises the close request only when no older row hit waits in the channel, so the older request's hit issues first (a write without its line is not counted as the miss, and neither it nor an entry held behind an older entry of its row counts as the older hit). The Murphi selector model checks the same rule with the RTL's decision pipeline.
     - bench collisions (two aged misses); selector model counterexample
   * - DR-17
     - A core reset alone at low rate sends PREA at full rate to a DRAM that is still set for low rate and not in self-refresh. A core reset during a rate sequence forgets that the DRAM is in self-refresh.
     - high
     - Fixed. The rate, the clock switch and each channel's self-refresh flag are cleared only by a system reset (hresetn low during a core reset). After a core reset alone the block restarts at the rate in use, finishes a clock change that had passed P, and a channel left in self-refresh issues SRX before its PREA.
     - bench resets (core reset alone at low rate in mid-traffic, and in each step of a sequence in both directions, each followed by checked traffic), reset X-check
   * - DR-18
     - With writes above the high watermark and a read past its wait limit, the direction flips every cycle and the read never meets its turnaround time.
     - high
     - The direction is held for dir_hold cycles after a change while entries of that type wait, and the other type's wait is counted from the change.
     - bench collisions (writes above the watermark with a waiting read); selector model counterexample
   * - DR-19
     - After a core reset the neighbor still holds a line whose write the block has discarded, so every later line binds to the wrong write.
     - high
     - The neighbor's request and line senders share core_rst_n, so both streams restart together.
     - bench resets (core reset with a line outstanding)
   * - DR-20
     - A write in the first hclk cycle after hresetn rises is acknowledged while the registers are still held in reset, and is lost.
     - medium
     - The address phase is captured by registers that the internal reset does not hold, and the data phase waits until the reset has ended.
     - bench ahb
   * - DR-21
     - A core reset that starts just after an SRX has reached the pins (step 5 towards full rate, or between the SRX and the PREA of a wake) finds the channel out of self-refresh, so its startup PREA leaves as soon as the set is loaded. With the reset values and a 34.2 ns reset the PREA comes 52.2 ns after the SRX, where tXS is 68.3 ns. The DRAM timing rules give PREA no tXS, and the bench checks it only for an SRX after the reset, with tXS of 12 cycles in the steps set. About 49 ns is all that separates an ACT or WR before the reset from the startup PREA (tRAS, tWR), and a REFPB before the reset leaves only a few ns over tRFCpb at the first ACT, so larger programmed values fail the same way.
     - medium
     - Fixed in the RTL. After the load, the startup PREA of a channel that is not in self-refresh waits the largest of tXS, tRAS, tRTP, tWR, tRFCpb, tRRD, tFAW, tCCD_L, tCCD_S, tRTW and tWTR of the loaded set (refresh_ctrl), and the DRAM timing rules give PREA from SRX at least tXS. The checker keeping the SRX, ACT, WR and REFPB times across a core reset is open.
     - bench resets with the reset-value set in place of the steps set (PREA 52.2 and 53.3 ns after SRX, all 8 seeds tried)
   * - DR-22
     - The crossing from system_reset_hi (ck_hi) into u_system_reset_sync (ck_core) has its bound and hold exception in the full_rate and low_rate constraints but not in scan_shift, where ck_hi and scan_ck_core are both defined. There it is timed as a synchronous transfer at the closest pair of edges (133 ps for setup), and hold repair pads it against the insertion of the ck_core tree.
     - medium
     - Fixed. scan_shift has the same set_max_delay and set_false_path -hold pair as the other crossings of the switch.
     - sign-off timing in scan_shift at SS and FF (not yet run with this change)
   * - DR-23
     - hresetn is synchronized separately on the ck_hi and ck_lo sides of the switch. An hresetn that overlaps only the start of a core reset, by less than a clock period, can be taken by the ck_lo side alone. enable_lo is then held low to the end of the core reset while the ck_hi side keeps its grant, so ck_core stops and the ck_core side sees a reset of two to four cycles instead of the specified length.
     - low
     - Fixed. u_lo_ahb_reset_sync, u_lo_reset_sync and system_reset_lo are removed and enable_lo follows the synchronized grant alone, so the ck_hi side decides every system reset. The reset crossings list two synchronizers each.
     - switch bench with hresetn ending 0.5 to 8 ns into a core reset at two ck_hi phases (both sides agree, no ck_core pulse below 533 ps); the split itself needs a run that resolves the two synchronizers differently
   * - DR-24
     - The specification does not say that hresetn may overlap a core reset only when the PHY and the DRAM are reset as well. A fabric reset that overlaps a core reset while a channel is in self-refresh is taken as a system reset, clears in_sr, and sends PREA to a DRAM in self-refresh.
     - low
     - Fixed in the specification. The Resets section permits an hresetn that overlaps a core reset only where the PHY and the DRAM are reset with it.
     - none (a rule on the chip's reset sequence)
   * - DR-25
     - In scan capture the first stage of u_system_reset_sync loads system_reset_hi, a ck_hi register on no chain, so it captures an unknown in every pattern. The reset synchronizers avoid this with their test bypass.
     - low
     - Open. The Test section lists the cell for masking in the test patterns, which are not generated here.
     - scan capture patterns (not yet generated)
   * - DR-26
     - The coverage named for DR-17 does not pass. bench resets fails for seeds 1, 3 and 6, because the reset in step 2 towards full rate finds both channels in self-refresh and the reset in step 5 towards full rate finds neither, so the cases with one channel in self-refresh are missed. The rate-switch simulation still expects full rate and PREA first after its core reset and leaves the checker's new inputs (hresetn, rate_lo, pending_low_set) open, with 8 errors. The step cases are in bench resets, not bench rate.
     - medium
     - Fixed in the bench: the step 2 and step 5 cases give one channel a burst of row misses at the go, so that exactly one channel is in self-refresh at the reset, and DR-17 names bench resets (seeds 1 to 16 pass). The rate-switch simulation's part is open.
     - bench resets (seeds 1 to 6), rate-switch simulation on RTL
