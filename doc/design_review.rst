Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers with no part in it, each hunting one class of failure: ordinary
operation, limits and mode changes, and budgets. A second review of the plan
added four cases (R2-1 to R2-4). Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that shows
the fix. A row stays open until that test or run passes; the state column
names the run that closed it.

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
     - Open
   * - DR-02
     - Veto and coincidence lost at slice boundaries: A (ch 40, fine 1,020)
       in slice t and guard G (ch 41, fine 2) in slice t+1 are 1,018 apart
       by fine time alone.
     - High
     - Times compare as {coarse, fine}; the windows carry across slices.
     - Bench run ``scanner``
     - Open
   * - DR-03
     - A slow link closes slices early: an empty FIFO is the normal state at
       100 khits/s.
     - High
     - Close on both watermarks, or after ``lag_max`` once one has passed.
     - Bench run ``links``
     - Open
   * - DR-04
     - A busy ring position stalled the merge and lost hits uncounted.
     - High
     - The merge never stalls; busy, late, overflow and jump drops and FIFO
       overruns are counted.
     - Bench runs ``links``, ``backpressure``
     - Open
   * - DR-05
     - Ring base lost after reset, silence or a corrupt coarse time.
     - High
     - The next hit loads the base when no slice is open; a jump needs a
       confirming hit.
     - Bench runs ``jumps``, ``idle``, ``reset``
     - Open
   * - DR-06
     - Status torn at ``ring_load``.
     - Medium
     - Status holding register with a toggle handshake.
     - Bench run ``ring``; crossings check
     - Open
   * - DR-07
     - Clock groups remove the crossing bounds.
     - High
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       on each crossing.
     - Sign-off timing, both levels
     - Open
   * - DR-08
     - Test capture untimed.
     - Medium
     - Mode ``capture`` timed and hold-repaired.
     - Sign-off slack in ``capture``
     - Open
   * - DR-09
     - The floorplan did not fit.
     - High
     - Bank array as two columns of four across the north, slice buffers
       in the south band.
     - Core placement and global route
     - Open
   * - DR-10
     - SRAM hold at the slow corner.
     - High
     - Hold timed and repaired at every corner; early SRAM clock branch.
     - Sign-off hold slack, slow and fast
     - Open
   * - DR-11
     - A serial prefix sum made throughput depend on NBINS.
     - High
     - Prefix sum 4 bins a cycle.
     - Bench run ``short_slices``
     - Open
   * - R2-1
     - Sparse traffic at coarse 10, 14, 18, 22 on each link: every second
       hit was dropped as an unconfirmed jump.
     - High
     - The first far-ahead hit of a link is held, not dropped, and is
       written once the next hit confirms it.
     - Bench run ``jumps``
     - Open
   * - R2-2
     - Both links go quiet: the last slice never closes, and hits that
       resume 3,000 or 4,096 slices later are dropped or mixed with it.
     - High
     - Idle timer ``idle_max``: closes every slice, flushes the scanner and
       invalidates the base and watermarks.
     - Bench run ``idle``
     - Open
   * - R2-3
     - Three-hit slices at 25 Mhits/s: the sort's cost of
       max(hits, NBINS/4) + 8 cycles sustains only 22.0 Mhits/s at 32 bins.
     - High
     - The prefix sum runs as its own stage on the next closed slice; a
       slice costs max(hits + 8, NBINS/4) cycles.
     - Bench run ``short_slices``
     - Open
   * - R2-4
     - A Gray pointer bounded by one destination period (10 ns) from an
       8.51 ns clock can skew by more than one source period, so the host
       samples a code that was never written.
     - High
     - Every Gray-pointer crossing is bounded below the shorter of the two
       periods, less the launch-clock skew.
     - Sign-off timing (constrained, exceptions)
     - Open
