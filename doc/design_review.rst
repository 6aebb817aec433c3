Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers with no part in it, each hunting one class of failure: ordinary
operation, limits and mode changes, and budgets. A second review of the plan
added four cases (R2-1 to R2-4). Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that shows
the fix. A row stays open until that test or run passes. The states are those of
the whole sign-off runs of the core and of the chip at the commits named in
the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - Group tag ambiguous: A (ch 40), X (ch 600), B (ch 41) leave in that
       order and B's group is unclear; a vetoed group head leaves B with no
       start.
     - High
     - Veto stage first, coincidence stage over the sent stream; the rule
       is stated so that the host rebuilds groups.
     - Bench run ``scanner``
     - Closed: bench passes
   * - DR-02
     - Veto and coincidence lost at slice boundaries: A (ch 40, fine 1,020)
       in slice t and guard G (ch 41, fine 2) in slice t+1 are 1,018 apart
       by fine time alone.
     - High
     - Times compare as {coarse, fine}; the windows carry across slices.
     - Bench runs ``scanner``, ``capacity``
     - Closed: bench passes
   * - DR-03
     - A slow link closes slices early: an empty FIFO is the normal state at
       100 khits/s.
     - High
     - Close on both watermarks, or after ``lag_max`` once one has passed.
     - Bench run ``links``
     - Closed: bench passes
   * - DR-04
     - A busy ring position stalled the merge and lost hits uncounted.
     - High
     - The merge never stalls; busy, late, overflow and jump drops and FIFO
       overruns are counted.
     - Bench runs ``links``, ``drops``, ``backpressure``
     - Closed: bench passes
   * - DR-05
     - Ring base lost after reset, silence or a corrupt coarse time.
     - High
     - The next hit loads the base when no slice is open; a jump needs a
       confirming hit.
     - Bench runs ``jumps``, ``idle``, ``reset``
     - Closed: bench passes
   * - DR-06
     - Status torn at ``ring_load``.
     - Medium
     - Status holding register with a toggle handshake.
     - Bench run ``ring``; crossings check
     - Closed: bench passes; core crossings pass
   * - DR-07
     - Clock groups remove the crossing bounds: ``set_clock_groups
       -asynchronous`` between the link, core, host and ring clocks leaves
       the FIFO Gray pointers and the ring's 128-bit configuration word,
       about 1,500 um from the ring to its readers, with no timing at all,
       and sign-off's constrained check fails on every crossing.
     - High
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       on each crossing.
     - Sign-off timing, both levels
     - Closed: constrained and exceptions pass at both levels
   * - DR-08
     - Test capture untimed.
     - Medium
     - Mode ``capture`` timed and hold-repaired.
     - Sign-off slack in ``capture``
     - Closed: slack passes in capture at slow, typical and fast, both levels
   * - DR-09
     - The floorplan did not fit: a single column of eight banks is 1,270
       to 1,350 um tall, and with the slice-buffer pair (463 um) it
       exceeds a 1,590 um core; side by side, 150 + 596 + 784 = 1,531 um
       leaves 59 um for the scanner, the framer and 236 bus wires.
     - High
     - Bank array as two columns of four across the north, slice buffers
       in the south band.
     - Core placement and global route
     - Closed: 0 router violations, placed setup +1.162 ns
   * - DR-10
     - SRAM hold at the slow corner: the 256x48 bank's A_DIN needs 1.08 ns
       of hold at slow (0.42 ns at fast) and its address 0.85 ns; a channel
       flip-flop with 0.39 ns clock-to-output misses by 0.69 ns at slow,
       and hold repair at the fast corner alone leaves -0.03 to -0.06 ns at
       slow on 512 pins.
     - High
     - Hold timed and repaired at every corner; early SRAM clock branch.
     - Sign-off hold slack, slow and fast
     - Closed: hold +0.053 ns worst at the core, SRAM inputs +0.081 ns
   * - DR-11
     - A serial prefix sum made throughput depend on NBINS.
     - High
     - Prefix sum 4 bins a cycle.
     - Bench run ``short_slices``
     - Closed: bench passes
   * - R2-1
     - Sparse traffic at coarse 10, 14, 18, 22 on each link: every second
       hit was dropped as an unconfirmed jump.
     - High
     - The first far-ahead hit of a link is held, not dropped, and is
       written once the next hit confirms it.
     - Bench run ``jumps``
     - Closed: bench passes
   * - R2-2
     - Both links go quiet: the last slice never closes, and hits that
       resume 3,000 or 4,096 slices later are dropped or mixed with it.
     - High
     - Idle timer ``idle_max``: closes every slice, flushes the scanner and
       invalidates the base and watermarks.
     - Bench run ``idle``
     - Closed: bench passes
   * - R2-3
     - Three-hit slices at 25 Mhits/s: the sort's cost of
       max(hits, NBINS/4) + 8 cycles sustains only 22.0 Mhits/s at 32 bins.
     - High
     - The prefix sum runs as its own stage on the next closed slice; a
       slice costs max(hits + 8, NBINS/4) cycles.
     - Bench run ``short_slices``
     - Closed: bench passes at NBINS 36
   * - R2-4
     - A Gray pointer bounded by one destination period (10 ns) from an
       8.51 ns clock can skew by more than one source period, so the host
       samples a code that was never written.
     - High
     - Every Gray-pointer crossing is bounded below the shorter of the two
       periods, less the launch-clock skew.
     - Sign-off timing (constrained, exceptions)
     - Closed: constrained and exceptions pass at both levels
