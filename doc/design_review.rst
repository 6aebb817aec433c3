Design review
=============

The plan was reviewed against the requirements before design work, by
readers with no part in it, each hunting one class of failure: ordinary
operation, limits and mode changes, and budgets (DR-01 to DR-11). A second
review of the plan added four cases (R2-1 to R2-4). A read of the bench, the
constraints and the records against the requirements added R3-01 to R3-14.
Two changes since the plan were each reviewed by one fresh reader with the
requirements and the changed plan: the outline, from 1,591 um to
1675.68 x 1678.32 um (R4-01 to R4-05), and NBINS, from 32 to 36 (R4-11 to
R4-15). A read of release 1.0 as a hand-off added R5-01 to R5-52, and
one fresh reader reviewed the changed physical plan (placement guides and
the output group) against the requirements (R5-61 to R5-64); the first whole sign-off of release 1.1 added R5-65. One fresh reader reviewed the release 1.2 change, configuration bit 55 and its ECO plan, against the requirements (R6-01 to R6-14, in their own section below). Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that shows it. A row stays open until that
test or run passes. The states are those of the runs named in the README.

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
     - Closed: 0 router violations, placed setup +1.161 ns
   * - DR-10
     - SRAM hold at the slow corner: the 256x48 bank's A_DIN needs 1.08 ns
       of hold at slow (0.42 ns at fast) and its address 0.85 ns; a channel
       flip-flop with 0.39 ns clock-to-output misses by 0.69 ns at slow,
       and hold repair at the fast corner alone leaves -0.03 to -0.06 ns at
       slow on 512 pins.
     - High
     - Hold timed and repaired at every corner; early SRAM clock branch.
     - Sign-off hold slack, slow and fast
     - Closed: hold +0.074 ns worst at the core (fast corner), every SRAM
       pin met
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
   * - R3-01
     - Flat timing of both levels misses where each level passes: func,
       slow corner, -0.499 ns on 5 endpoints. ``lk0_d[4]`` reaches
       ``u_lrx0/beat_frame/SCD`` at 8.673 ns against 8.175 ns: 4.5 ns at
       the pin, 0.95 ns of pad, 2.98 ns of shift-mode hold delay. The core
       bounded scan entries at one core period from its 5.21 ns budget, the
       chip at one destination period from its 4.5 ns, and ``rst_n`` at
       8.51 ns each, so the shares could add to 17 ns. The chain from
       ``lk0_d[4]`` began on ``lk0_clk``, so its exceptions lay inside one
       clock.
     - High
     - One bound a path for both levels: scan entries 40 ns, the test
       period, in func (they carry data only in shift, where the 40 ns clock
       times them), no hold check; reset assertion 8.51 ns from the chip
       pin, 1.0 ns pad and 7.51 ns core. The scan stitch begins no chain on
       its entry pin's own link clock and stops if one does (seen to stop
       on a copy without the reordering).
     - ``make checks-flat-timing`` on the final databases of both levels,
       every mode at slow and fast (Flat timing runs)
     - Closed: flat passes, func slow +1.345 ns, hold +0.074 ns worst
   * - R3-02
     - The scatter latency was judged only by the chip's own monitor, read
       over the ring at the end of each run. A reset or status clear zeroes
       it, and it measures at the bank input register. With bank 2's writes
       held 2 cycles at its SRAM pins (5 cycles from the merge register), the
       monitor still read ``lat_max`` 3 and ``lat_viol`` 0.
     - Medium
     - Testbench assertion at the bank SRAM pins: every station write reaches
       its bank's ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` with the same
       address and data within 4 core_clk cycles of the merge register,
       checked in every cycle of every run on the RTL and the synthesized
       and final netlists of core and chip. The monitor stays as a status
       read. Sign-off's function checks run without the assertion, since the
       design check refuses a bench that names anything inside ``dut``.
     - ``make bench-scatter`` (12 runs on each of 5 levels);
       ``make bench-scatter-fault`` (writes 2 cycles late fail at 2,184.8 ns)
     - Closed: 60 of 60 runs pass, every write at 3 cycles
   * - R3-03
     - No run had ``test_mode = 1``, so chip mutant 13 (``rst_n`` stuck at
       1 at the bypass mux of the link 1 reset synchroniser) survived: in
       test mode the link 1 domain can miss a reset unseen.
     - Medium
     - The vector format gains a ``mode`` line. The ``reset`` run enters
       test mode with the chip idle and ``core_clk`` low, pulses ``rst_n``
       for 34 ns (the test-mode minimum) from half a core cycle after a
       link 1 frame beat, and leaves test mode with ``core_clk`` high. The
       pulse clears every domain at once, so the hit is lost without a
       count. Mutant 13 completes it: 2 extra records (slice A80),
       ``forced_cnt`` 2 against 1.
     - Bench run ``reset``
     - Closed: mutant 13 caught; chip mutants 30 of 30
   * - R3-04
     - Core mutant 99 (``write_ready`` of the output FIFO ``u_records``
       stuck at 1) survived; the requirements ask for an access in the
       first cycle after each reset.
     - Low
     - No run added: the write cannot occur. The scanner's record register
       that drives the FIFO write is cleared by the same core reset, so the
       FIFO sees no write in its first cycle after any reset. The
       equivalence tool proves the mutant equal to the RTL in the whole
       core (mode reset, registers free, ``scan_en`` and ``test_mode`` held
       at 0): exit 0 after 368 s. Finding R3-09b.
     - ``make mutant-proofs MUTANT_PROOFS=core99_core``
     - Closed: proved equivalent; stays a survivor in the mutant count
   * - R3-05
     - Chip mutant 107 (``idle_fire`` without ``~close_fire``) and core
       mutant 107 (``settle_array`` stuck at 0 in a gated offset array's
       settle compare) survived.
     - Low
     - Core 107 is caught by the ``drops`` run since commit 1604246 (its
       full-rate stream with link 1 150 to 170 ns behind). Chip 107 starts
       the idle flush in the cycle of a close instead of the next one. Both
       orders close the same slices with the same flags and counts, so an
       output differs only when a hit enters the merge register in the
       cycle after that close: the RTL takes it and restarts the idle
       timer, the mutant has already begun the flush. The link FIFO's
       pointer synchroniser sets that cycle, and the model places it only
       within its timing variants, so no run can state the outcome. A sweep
       of ``idle_max`` from ``lag_max`` + 1 to ``lag_max`` + 6 cycles passed
       on the RTL and on the mutant, and was not kept.
     - Bench run ``drops`` (core 107)
     - Open: chip 107 survives (control mutants 18 of 20 at the chip)
   * - R3-06
     - No run cleared the status in the cycle a bank write lands
       (``gl_banks.v:285`` uncovered), so the rule that a cleared cycle's
       events count after the clear was untested for ``lat_max``.
     - Low
     - The ``ring`` run ends with a load carrying ``clear_status`` that
       lands inside 14 bank writes on consecutive core cycles: ``core_clk``
       stops for 600 ns while both links fill their FIFOs, and the merge
       then writes one hit a cycle from 50 ns before the load edge.
       ``lat_max`` reads 3 after the clear, as the interface description
       states, and every counter is checked.
     - Bench run ``ring``
     - Closed: branch covered at both levels
   * - R3-07
     - No committed run fills the sort's close queue, so the merge never
       holds a close for want of a queue entry (``gl_merge.v:536``
       uncovered), and the model has no bound on that queue.
     - Medium
     - None committed. A scratch run reached the branch: ``host_clk``
       stopped, a first slice of 20 hits that fills the output FIFO and the
       scanner's window, then slices of 2 hits on every second coarse time
       and two idle flushes; the close queue held 8 entries and the merge
       held a close for 91,418 cycles. The model's timing variants disagree
       on that case (2 of 4 drop 2 hits busy), because the model does not
       hold the scanner window (8), output FIFO (8), descriptor queue (4)
       and close queue (8) at their RTL depths. The model needs those
       depths before a run can state the outcome.
     - None
     - Open: branch uncovered (chip branches 378 of 380)
   * - R3-08
     - The lag timer never reaches 65,535 cycles with a close pending
       (``gl_merge.v:495`` uncovered).
     - Low
     - None. The timer saturates only while a close is held for 65,535
       cycles with a link past the base, and a close is held only while the
       close queue is full. In the scratch run of R3-07 the close was held
       for 91,418 cycles and the timer did not run: no link was past the
       base. Filling the queue took every ring position, which leaves none
       for a hit past the base. That reading is not proved, and no run
       reached the branch.
     - None
     - Open: branch uncovered
   * - R3-09
     - Five survivors were read as equivalent without proof: chip 90
       (``flush_emit`` stuck at 0 for ``close_flags``), core 26
       (``held_hit0`` without reset), core 30 (bit 0 of ``issue_ptr -
       out_ptr`` stuck at 1 in ``out_ahead``), core 92 (``leaving_valid``
       stuck at 1 in ``header_go``) and core 99 (R3-04).
     - Low
     - Each mutant is a patch of the RTL, proved against it by the
       equivalence tool (mode reset, registers free). Core 92 is proved
       with ``gl_coinc`` alone and every input free (exit 0, 3 s), core 99
       in the whole core (exit 0, 368 s): findings R3-09a and R3-09b.
       Chip 90, core 26 and core 30 differ at their unit's outputs with
       free inputs (``close_flags``, ``inc_fine``, ``desc_ready``; exit 1).
       In the whole core the search ends undecided: exit 2 after 976, 984
       and 991 s on 2 threads, and again after 1,624, 1,584 and 1,653 s
       with a 2,400 s budget on 1 thread.
     - ``make mutant-proofs``
     - Open: chip 90, core 26 and core 30 argued, not shown (proofs
       undecided); still survivors
   * - R3-09a
     - The ``leaving_valid`` term of ``header_go`` in ``gl_coinc`` serves
       no function: ``window_first[7]`` is set only with
       ``window_valid[7]``, and the equivalence tool proves the unit equal
       with the term tied to 1, every input free.
     - Low
     - Kept: the RTL is frozen. The term stays, listed here, and the
       survivor stays in the mutant count.
     - ``make mutant-proofs MUTANT_PROOFS=core92``
     - Closed: listed, RTL unchanged
   * - R3-09b
     - The ``write_ready`` register of the output FIFO ``u_records`` serves
       no function: the record register that writes the FIFO is cleared by
       the same core reset, so no write arrives in the cycle that
       ``write_ready`` holds off. The equivalence tool proves the whole core
       equal without it (``scan_en`` and ``test_mode`` held at 0). The link
       FIFOs' copies are not covered by this proof.
     - Low
     - Kept: the RTL is frozen. The register stays, listed here, and the
       survivor stays in the mutant count.
     - ``make mutant-proofs MUTANT_PROOFS=core99_core``
     - Closed: listed, RTL unchanged
   * - R3-10
     - ``sustained_mhits`` was 25 x (events sent + hits vetoed) / hits
       offered, a ratio of counts. A design that drains slowly within
       ``DRAIN_NS`` and loses no hit still read 25.0. With ``host_clk`` at
       12.5 ns the workload loses no hit and read 25.000, while the output
       carries 24.896 Mhits/s.
     - Medium
     - The figure is measured from the headers' arrival at the output pins
       over the steady window (11th slice to the 11th before the last), with
       the header hit counts as hits. A run fails below 99.8% of the offered
       rate. Losses stay a check of their own (drop counters against the
       model, and every offered hit sent, vetoed or counted).
     - Bench runs ``workload`` and ``short_slices``; scratch run with
       ``host_clk`` at 12.5 ns fails at 24.896 Mhits/s
     - Closed: 24.997 and 25.000 Mhits/s on the RTL and all four netlists
   * - R3-11
     - The requirements accept NBINS from 16 to 48 and state that the
       throughput does not depend on it, but every run used NBINS 36. A
       dependence at 16 or 48, such as the serial prefix sum of DR-11, would
       go unseen.
     - Low
     - ``make bench-nbins`` copies the RTL with NBINS 16, 32, 36 and 48,
       generates the vectors with the reference model at the same NBINS,
       and runs ``workload`` and ``short_slices`` with the scatter-latency
       assertion. It is not part of CI.
     - ``make bench-nbins`` (record: Throughput against NBINS)
     - Closed: 8 of 8 runs pass, 24.990 to 25.000 Mhits/s, no busy drops,
       3-cycle writes
   * - R3-12
     - A reset of one domain alone is released at one point per port (the
       second and third edge after the release); a release in another cycle
       of a link FIFO write or of a load handshake, with traffic flowing, is
       untested.
     - Medium
     - Release sweeps open the ``domain_resets`` run: the core alone in each
       5 ns of a link hit and with a load on each of the first four
       ``ring_clk`` edges after its release, the ring alone in each eighth
       of the core period; ``rst_n`` low for 13 or 400 ns.
     - Bench run ``domain_resets``
     - Closed: bench passes at both levels, and on the core's synthesized
       and final netlists
   * - R3-13
     - The 400 ns minimum ``rst_n`` low time (four ``ring_clk`` periods) is
       stated, not derived from what the reset must clear, so no test holds
       the bench's pulses to it; derived, it showed the ``reset`` run's 9 ns
       test-mode pulse under the test-mode minimum.
     - Medium
     - The specification derives 13 ns in functional use (8.51 ns assertion
       bound, 0 ns release bound, 4.14 ns minimum reset pulse) and 35 ns in
       test mode (30 ns assertion within the 40 ns test clock after the
       tester's 10 ns), and lists what each reset clears; the test-mode
       pulse takes 40 ns, one shift cycle.
     - Bench runs ``reset``, ``domain_resets``
     - Closed: pulses of 400, 13 and 40 ns, bench passes
   * - R3-14
     - The scan flush shows that every chain shifts, not that one capture
       edge in test mode takes each flop's functional input, so a wrong test
       clock, clock gate or reset bypass at capture goes unseen.
     - Medium
     - One pattern is shifted into the core's final netlist, captured once
       and shifted out, and each bit is compared with the RTL's next state
       from the same state.
     - ``make scan-capture``
     - Closed: 8 of 8 chains, 6,713 bits compared
   * - R4-01
     - Outline not fixed at RTL freeze: ``CORE_SIDE`` is empty, so the core
       floorplan re-derives the side from each netlist at 56%, and the
       locked goal is a ceiling only (``die_area_um2`` at most
       2,812,400 um2). The core rebuilt at 02:53 UTC on bf7d2ef (core
       constraints edited, RTL unchanged) has 674,189 um2 of cells and a
       1674.72 x 1674.54 um block (core area 1659.36 x 1659.42 um), not the
       frozen 1675.68 x 1678.32 um. It passes the goal at 2,804,386 um2.
       The west and east pins sit on the logic band and move 1.6 to 2.1 um
       with the block height (``lk0_clk`` from 835.8 to 834.1 um). At
       NBINS 32 the same rule gives 1661.28 x 1663.20 um and a 2460 um die,
       and every pad centre in the pad list moves.
     - Medium
     - CORE_SIDE is set to 1660.32 um in the flow's common settings, the
       RTL freeze's side: the floorplan gives the 1660.32 x 1663.20 um
       core area whatever the netlist, and the chip die stays 2480 um.
     - make core-floorplan after constraint changes that moved synthesis
       (30,064 cells): 1675.68 x 1678.32 um block; chip floorplan: die
       2480 um
     - Closed: outline as frozen (commit 3e38290)
   * - R4-02
     - Core input diodes are not beside their pins. The chip's placement
       tests the pin centre against the core's box with ``<=`` and ``>=``.
       Every core pin lies 0.32 to 0.40 um inside that box, so all 24 diodes
       fall to the north channel (y = 2082.78 um). The 24 input nets route
       37,159 um against 10,351 um of Manhattan distance from pad to pin,
       a detour of 26,808 um. ``core_clk`` runs 1,929 um against 150 um, ``ring_clk``
       2,636 um against 461 um, and ``rst_n`` 2,040 um against 122 um.
       The constraints document (Core port budgets) derives the input
       budgets from 40 fF on a pad's ``p2c``. Flat at slow, the routed
       loads are 0.110 to 0.375 pF. ``core_clk`` carries 0.235 pF with a
       0.612 ns slew, and ``rst_n`` carries 0.242 pF. From the kit's pad
       Liberty at slow, the ``rst_n`` pad takes 1.042 ns (fall) and
       0.374 ns (rise) at 0.242 pF, against 0.795 and 0.141 ns at 0.033 pF
       (122 um). Derated, the detour adds 0.259 ns (fall) or 0.245 ns
       (rise), more than the open flat miss on the reset assertion
       (-0.231 ns).
       The detour of ``lk0_d[1]`` (688 um) adds 0.11 ns to its -0.451 ns
       scan entry. The chip document (Antenna protection) states that the
       diodes sit beside the pins.
     - Medium
     - Each core-input diode goes out past the core edge nearest its pin,
       by the smallest distance to the four edges.
     - make chip-gds: the 39 chip nets route 18,809 um (sign-off wire
       length) against 45,590 um before; make checks-flat-timing passes
       in every mode
     - Closed: reset assertion +1.920 ns flat (commit 3e38290)
   * - R4-03
     - The outline is sized on NBINS 36, which was chosen by logic cells
       alone (30,044). The plan's own unit table counts every cell, hold
       repair included. Counted that way, NBINS 36 has 32,285 cells (core
       sign-off, size), 2,285 over the 30,000 estimate. NBINS 32, the
       requirements' planned value, has 30,785 (core flow document, Cells
       by unit) and is nearest. NBINS 32 gives a 1661.28 x 1663.20 um
       block (core flow document, Floorplan) and, by the chip floorplan's
       sizing rule, a 2460 um die. The die is priced by area, so NBINS 36
       costs 98,800 um2 of die (6,150,400 against 6,051,600 um2, 1.6%) and
       14.4 um of core side, with no throughput gain.
     - Low
     - None: NBINS stays 36. The count is of logic cells without the
       mapper's buffers, whose number follows the synthesis script rather
       than the function (30,044 at NBINS 36, 28,626 at 32); the flow
       document states this basis. The outline and die are locked at
       NBINS 36.
     - Core synthesis at NBINS 36: 30,044 logic cells, 2,251 buffers
       (Core flow, Cells by unit)
     - Closed: kept, basis stated
   * - R4-04
     - The die steps from 2470 to 2480 um only for the flow's 40 um
       channel. The core's origin must lie on 9.12 um in x and 15.96 um in
       y. At 2470 um the origin (401.28, 399.00) leaves channels of
       46.28 um (west), 38.04 um (east), 44.0 um (south) and 37.68 um
       (north). The north channel carries no signal pin, and the east
       channel carries 15 nets. The routed chip has 0 gcell edges over
       capacity at 44.0 to 48.0 um. The step costs 49,500 um2 of die
       (6,150,400 against 6,100,900 um2, 0.8%). The chip document (Die
       size) names only the west and east sides as short.
     - Low
     - None: the die stays 2480 um, fixed with the outline at RTL freeze
       and held by the locked die-area goal; the 10 um step costs 49,500
       um2 (0.8%).
     - Chip sign-off goals: die_area_um2 6,150,400 um2
     - Closed: kept
   * - R4-05
     - No sign-off run has judged the outline goals. The core's PASS
       (85700c6) reads "goals: N/A, no [[goal]] has a bound", and the
       chip's PASS (966de41) reads "goals 1 of 1", the throughput goal
       alone. The ``die_area_um2`` goals (2,812,400 and 6,150,400 um2)
       joined the limits at c22f183, after both runs. The README (State) still
       lists both levels as signed off on the frozen outline, and the
       core database in the build now holds a 1674.72 x 1674.54 um block.
     - Low
     - Whole sign-off of both levels on the frozen outline, with the
       outline goals in the limits.
     - make signoff from a clean checkout (Release 1.0)
     - Closed: release run at 54f5264, goals pass (core
       2,812,327 um2, chip 6,150,400 um2)
   * - R4-11
     - Link skew at full rate drops hits busy, and the skew tolerated
       shrinks as NBINS grows. Slices of 3 hits at 25 Mhits/s (the
       ``short_slices`` stream), link 1 arriving D ns after link 0, output
       link not back-pressured. RTL, busy drops of 1,000 hits at NBINS 16,
       32, 36 and 48: D = 160 ns gives 0, 0, 22, 329; D = 170 ns gives 0,
       81, 236, 329; D = 180 ns gives 0, 199, 329, 329; D = 210 ns gives
       160 at NBINS 16. Slices of 4 hits, D = 240 ns: 0, 17, 129, 246. A
       ring position stays busy from its close to the end of its read pass,
       NBINS/4 + hits + 8 cycles (15, 19, 20 and 23 cycles for 3 hits), and
       the lagging link delays the close, so slice s + 4 finds position
       s mod 4 still busy. In 10 ns steps NBINS 36 tolerates 150 ns and
       NBINS 32 160 ns. The specification (Timing-dependent outputs)
       promises no busy drop for this stream, and the reference model
       predicts 0 busy drops at NBINS 36 for D = 160 to 200 ns.
     - High
     - The reference model follows the merge, the closes and the sort cycle
       by cycle on the testbench's clocks: a position is busy for
       (NBINS + 3)/4 + hits + 9 cycles after the close with the sort idle,
       prefix and read passes pipelined over two offset arrays, and the
       forced-close sequence as the RTL steps it. The specification
       (Timing-dependent outputs) replaces the promise with the skew
       tolerated at NBINS 36, from RTL runs in 10 ns steps: 150, 230, 380,
       450, 670 and 890 ns for 3, 4, 5, 6, 8 and 10 hits a slice, and states
       the forced closes and late drops further past it (from 250 ns at 3
       hits). The interface gives the same bound for ``busy_cnt``. The RTL
       and NBINS are unchanged; the choice of NBINS stays with R4-15.
     - Bench run ``drops``, whose last part is the ``short_slices`` stream
       with link 1 delayed 150, 160 and 170 ns: 0, 26 and 214 busy drops,
       records and ``busy_cnt`` 240 equal to the model. It fails with the
       busy time one cycle longer (172 drops expected at 160 ns) and with
       the previous model (0 expected). RTL runs outside the bench, model
       against RTL: 1,158 of 1,158 equal in records and every counter (NBINS
       16, 32, 36, 48; 1 to 10 hits a slice; link 1 up to 1,200 ns and
       link 0 up to 280 ns behind)
     - Closed: ``signoff run signoff/gunnlod.toml --only function`` passes
       at c8d26c5 (bench 19 of 19, gatesim 24 of 24)
   * - R4-12
     - At NBINS 37 to 48 the prefix sum, (NBINS + 3)/4 cycles a slice,
       outlasts short slices, so throughput depends on NBINS (measured at
       48). RTL, 2-hit slices at 25 Mhits/s with about half guard hits (2
       records each 80 ns on the output link): 0 of 500 hits dropped busy
       at NBINS 16, 32 and 36, 248 at 48 (12.6 Mhits/s kept). 1-hit slices
       each 100 ns (10 Mhits/s, output link at 60%): 0 of 400 at 16, 32 and
       36, 197 at 48. Prefix spacing measured 4, 8, 9 and 12 cycles at NBINS
       16, 32, 36 and 48 against 9.4 cycles for a 2-hit slice at 25 Mhits/s, so
       NBINS 36 keeps 0.4 cycle of margin and NBINS 32 1.4 cycles. The
       specification (Throughput) gives 11 cycles for a 3-hit slice at
       every NBINS from 16 to 48; its own formula gives 12 cycles (102 ns)
       at 48.
     - Low
     - The specification (Counting sort, Throughput) gives the prefix as
       (NBINS + 3)/4 groups and the sort's cost as a slice every
       max((NBINS + 3)/4, hits + 1) cycles and two slices in
       (NBINS + 3)/4 + hits + 7 cycles: 12 cycles (102 ns) for a 3-hit slice
       at NBINS 48, 9.5 at 36. Throughput is stated independent of NBINS 16
       to 48 only for slices of 3 hits or more each at 25 Mhits/s, neither
       link more than 110 ns behind the other, and no output back-pressure;
       2-hit slices every 80 ns lose no hit at 16, 32 and 36 and about half
       at 48, and the 3-hit skew tolerance falls from 200 ns at 16 to 110 ns
       at 48. ``make bench-sweeps`` regenerates these figures: it copies the
       RTL at NBINS 16, 32, 36 and 48, generates each run with the model at
       the same NBINS, steps the late link's delay by 10 ns from 0 to the
       first busy drop (3 to 10 hits a slice at 36, 3 and 4 at the others,
       either link late), runs 2-hit slices every 80 ns (half or all guard
       hits) and 1-hit slices every 100 ns, and fails when a run's records
       or any of the twelve counters differ from the model or when a
       figure of the specification's skew table, skew sentences or
       envelope differs from the measured one. The specification's 4-hit
       figure with link 0 late at NBINS 36, 280 ns or more, is corrected to
       the measured 320 ns.
     - ``make bench-sweeps`` at dd0a7e6, 553 s at two runs at a time (NBINS
       sweep record, Link skew and short slices against NBINS): 650 of 650
       RTL runs equal to the model; tolerated skew at NBINS 36 150, 230,
       380, 450, 670 and 890 ns for 3, 4, 5, 6, 8 and 10 hits; 3 and 4 hits
       200 and 270 ns at 16, 160 and 230 ns at 32, 110 and 200 ns at 48;
       link 0 late 210, 170, 160 and 120 ns (3 hits) at 16, 32, 36 and 48;
       forced closes from 250 ns (3 hits, NBINS 36, 31 forced, 59 late);
       2-hit slices 0, 0, 0 and 297 of 600 hits busy at 16, 32, 36 and 48,
       1-hit slices 0, 0, 0 and 111 of 300; every specification figure
       equal. ``make bench-sweeps-fault`` (model at NBINS 48, RTL at 36)
       fails on the first run of every series; a specification copy with
       the 4-hit tolerance at 240 ns, the envelope at 120 ns or a reworded
       sentence fails the figure check
     - Closed: ``make bench-sweeps`` passes at dd0a7e6. The sweep runs
       outside CI, on the RTL only, and samples NBINS at 16, 32, 36 and 48
   * - R4-13
     - The record order on the output link depends on NBINS, and neither
       the interface description nor the specification's function sections
       give the built value (36). Case: link 0 sends fine 30 (channel 100)
       then fine 28 (channel 300) in slice 5. NBINS 36 puts them in bins 1
       and 0 and sends fine 28 first; NBINS 32, the plan's value, puts both
       in bin 0 and sends fine 30 first. RTL at 32 checked against the
       records expected at 36 fails (expected records 1 to 1 missing, 3
       errors). At 36 the bins are 28 or 29 fine units wide (20 and 16 of
       them), not 32.
     - Medium
     - The interface description (Sorted order inside a slice) and the
       specification (Data flow, Counting sort) give NBINS = 36, bin b
       starting at fine time ceil(1024 b / 36) (16 bins of 29 units, 20 of
       28), and the order rule: bin order, and within a bin the order in
       which the merge took the hits, not fine-time order, with the case
       above as the example. The Data flow step that said fine-time order
       is corrected.
     - Every bench run checks the records in exact order at NBINS 36; 596
       events of the 12 expected files follow a later fine time of their own
       slice, so fine-time order would fail them
     - Closed: ``signoff run signoff/gunnlod.toml --only function`` passes
       at c8d26c5 (bench 19 of 19)
   * - R4-14
     - The reference model's command and its ``Chip`` class default to
       NBINS 32, while the RTL is built at 36 and the vector generator reads
       36 from it. Run as its usage states (prints the expected records of
       one stimulus file), the model disagrees with the committed expected
       results: ``workload`` in 42 of 2,151 lines, ``drops`` 133 of 650,
       ``capacity`` 165 of 930, ``ring`` 15 of 403, ``short_slices`` 5 of
       1,212.
     - Low
     - The model reads NBINS from the core RTL's parameter in one function,
       which the ``Chip`` class, the model's command and the generator use;
       the command runs on the testbench's clocks, for which the stimulus
       times are written. The generator's own fallback to 32 is gone.
     - Model command without ``--nbins`` on each of the 12 committed
       stimulus files, its records and counters compared with the expected
       file: 12 of 12 equal (the previous model differs in 10 of them and
       fails on ``reset``); ``python3 model/gen_cases.py`` reproduces the
       committed files
     - Closed: the comparison passes at 1604246
   * - R4-15
     - NBINS 36 was taken as nearest the estimate of 30,000 cells on logic
       cells without buffers (30,044). The plan counts every cell (its
       28,000 include 600 hold-repair cells) and the sign-off size figure
       counts buffers (32,285). On that basis NBINS 36 gives 32,295
       synthesized cells, 7.7% above the estimate, against 30,785 (2.6%
       above) at NBINS 32 and 29,173 (2.8% below) at 28. The step from 32
       to 36 adds 1,510 cells and about 14 um of core side (1,646 um to
       1,660.32 x 1,663.20 um, +1.8% core area) in a die priced by area,
       and 10 ns less link skew tolerated (R4-11).
     - Low
     - None: NBINS stays 36. The count is of logic cells without the
       mapper's buffers, whose number follows the synthesis script rather
       than the function (30,044 at NBINS 36, 28,626 at 32); the flow
       document states this basis. The outline and die are locked at
       NBINS 36.
     - Core synthesis at NBINS 36: 30,044 logic cells, 2,251 buffers
       (Core flow, Cells by unit)
     - Closed: kept, basis stated
   * - R5-01
     - The chip's fill drew Metal1 to Metal5 squares over the core, between
       the core's wires, and no counted DRC run checked them: the chip's
       sign-off counts no marker inside the core's outline, and the core's
       own run never saw the chip's fill. A fill square too close to a core
       wire would have reached the foundry unseen.
     - High
     - The core fills Metal1 to Metal5 in its final database
       (``density_fill``, kit rules MFil.a1, MFil.a2, MFil.b, MFil.c, 1 um
       inside the outline; 16.7, 23.3, 22.8, 32.6 and 46.2% of the block);
       its main and extra rules check that fill in the core's sign-off, and
       the kit's density rules run on it in a variant of that sign-off
       (``make signoff-core-density``). The chip's metal fill
       stays 0.6 um outside the core's outline (MFil.b, MFil.c), checked by
       the fill script; its supply straps over the core stay. Chip density
       with the core's fill: Metal1 to Metal5 42.80, 38.74, 53.30, 57.50,
       57.14% (release 36.36, 36.61, 50.47, 53.62, 49.47%).
     - ``make signoff-core-density`` (all rules
       clean but AFil.g 32.58%, TM1.c 10.62%, TM2.c 0.00% of the block);
       ``--only lvs`` passes; ``signoff run signoff/gunnlod.toml --only
       drc`` (density clean; no marker of the fill's rules); the fill
       script on the release's filled GDS stops: 3,156 Metal1 squares of
       the chip within 0.6 um of the core
     - Open: the density variant misses the die-wide rules AFil.g, TM1.c
       and TM2.c on the block alone (no room for Activ fill in full rows;
       TopMetal2 is the chip's mesh; TopMetal1 fill left out beside the
       buses), listed in the sign-off's pending list; the chip's density
       run over the die passes
   * - R5-02
     - The chip's GDS merge read the core's layout with ``SkipNewCell``: a
       cell that both layouts name kept the chip's copy without a word, so
       a core cell drawn differently under a kit or via name would reach
       the foundry in the chip's drawing.
     - Medium
     - ``flow/chip/gds.py`` compares, layer by layer, the flattened layouts
       of every cell that chip and core both name, and stops the merge on
       the first that differ. Identical cells pass and the chip's copy
       stays. The filled chip shares 5 via cells with the core
       (``VIA_Via1_YY``, ``VIA_Via2_YX``, ``VIA_Via3_XY``,
       ``VIA_Via4_YX``, ``VIA_TopVia1EWNS``), all drawn the same.
     - ``make chip-gds``: 5 cells named in both layouts, 0 drawn
       differently; the merge on a copy of the core's GDS whose
       ``VIA_Via2_YX`` has a Metal2 pad 0.1 um longer stops with
       ``cell-name clash between chip and core, drawn differently:
       VIA_Via2_YX (10/0)``, exit 1, no merged GDS
     - Closed: clash stops the merge
   * - R5-03
     - The chip's deck wrote 845 markers inside the core's outline (M2.a and
       M2.b 15, M2.d to M5.d 830) and none was judged. At (1646.735,
       1881.08) um the Metal3 wire is 4.849 um2 in the delivered GDS and
       0.058 um2 in sign-off's checked copy.
     - Medium
     - None in the layout: every class was read in the delivered GDS
       against the checked copy, three examples a class, and each is legal
       as drawn. The checked copy of a chip whose core has a passed run
       keeps part of the core's metal and none of its vias (Via1 0 against
       39,871 um2), so lone via pads break the minimum area and cut wires
       leave steps. After the fix the core is checked flat in the chip and
       these classes are gone; 8,192 metal1_pin_Offgrid markers stand on
       Metal1 pins of the kit's SRAM layouts (192 and 256 shapes off the
       5 nm grid in the 256x48 and 512x64 GDS), black boxes at the core.
     - Chip DRC inside the core's outline record (Release 1.0 markers,
       Chip DRC after the fix); ``signoff run signoff/gunnlod.toml --only
       drc --out build/so_chip_drc``
     - Closed for release 1.1: the chip drc's marker files of the release
       1.1 run (commit 00bb808) hold 0 markers inside the core's outline
       (730 Pad.fR markers outside it). Tool finding kept: sign-off's
       flattening drops core shapes behind a passed
       core, and checks the kit's SRAMs inside an unpassed one
   * - R5-04
     - The core's parasitics, timing views, hand-off SPEF and the flat
       timing left out the metal fill over the core, which the chip drew
       after the core's extraction.
     - Medium
     - The fill is drawn in the core's final database before ``final.odb``
       and ``final.def``, so the views, the hand-off SPEF and sign-off's
       layout read it. The router's extraction reads fill: net capacitance
       314.48 pF without, 338.15 pF with (+7.5%). Sign-off's extraction
       and OpenROAD's do not (302.7676 pF with and without the 317,787
       fills), so sign-off's slack and the flat timing leave it out. The
       router's run stands in: with fill the worst setup path gains
       0.014 ns (slow, ``u_lrx0/beat_d[4]``, 1.631 ns) and the worst hold
       path 0.001 ns (fast, ``u_merge/wr_data[38]``, 0.072 ns); the largest
       setup loss is 0.144 ns on paths with 2.19 ns or more, the largest
       hold loss 0.0007 ns.
     - Router extraction with and without fill at slow, typical and fast
       (chip DRC inside the core's outline record, Fill in the
       parasitics); ``signoff run signoff/gunnlod_core.toml --only
       parasitics,slack``: setup +1.648 ns, hold +0.074 ns
     - Open: tool: sign-off's extraction does not read fill; the router's
       figures stand in
   * - R5-11
     - SRAM clocks outside their window, and the stage went on. Release
       1.0, slow, sign-off netlist and extraction: advance 0.513 to
       1.038 ns against 0.6 +/- 0.1 ns, 9 of 10 SRAMs outside; the clock
       tree stage printed B4 and B5 left on full leaf branches and wrote
       its database. Each SRAM buffer hung on a trunk net with its wire:
       ``clknet_2_1__f_core_clk`` took 7 loads, its subtree's registers
       came 0.29 ns late, and core clock skew was 0.411 ns against the
       flow's 0.15 ns. 801 delay cells, 373 of them at SRAM inputs.
     - Medium
     - A branch for each SRAM channel (B0 to B3, B4 to B7, slice pair):
       a ``sg13g2_buf_16`` feed from beside a tree net's driver, a
       repeater every 400 um, and a sized buffer beside each pin; every
       tree net with room and two fewer to two more repeaters tried on
       global routes, the feed nearest the aim of 0.55 ns inside the
       window kept. The stage stops when an SRAM clock lies outside the
       window once legal or after repair. ``make checks-clock-tree``
       reports each routed advance against the window and the delay
       cells that hold SRAM inputs.
     - ``make core-backend`` at 39ed284 and ``signoff run
       signoff/gunnlod_core.toml --only slack,electrical`` (SRAM clock
       runs): stage 0.532 to 0.574 ns, sign-off extraction 0.528 to
       0.660 ns, every SRAM inside; setup +1.744 ns, hold +0.069 ns;
       clock skew 0.229 ns (``--only clocks``); core power 27.032 mW
       against 26.938 mW (``--only power``); 584 delay cells, 437 at SRAM
       inputs. With a 0.005 ns tolerance the stage stops on the release
       placement (``cts: 6 SRAM clocks outside the window of 0.55 +/-
       0.005 ns``)
     - Closed for the window: release 1.1 run (commit 00bb808), routed
       advance 0.552 to 0.667 ns at sign-off's extraction, every SRAM
       inside; the route stage holds it (R5-65). Skew 0.216 ns (core
       sign-off) stays over the flow's 0.15 ns aim: gated branches and
       the slice side's extra tree level (SRAM clock runs, Core skew)
   * - R5-12
     - An SRAM clock buffer placed inside a macro. The stage put each
       buffer two rows below its pin's lower edge; on the MX-oriented
       SRAMs (B2, B3, B6, B7, S1) the pin lies on the upper edge, so the
       buffer's place fell 7.56 um inside the macro and only the
       legaliser moved it out (B2's to 1,474.2 um, 20 um off its place).
     - Low
     - The stage reads the macro's placed outline from the database,
       takes the edge nearest the pin's centre, and puts the buffer
       beyond the 10 um halo facing the pin; feed buffers that would fall
       on a macro move to the nearest side of its halo. It stops when a
       new cell lies on a macro, where it puts it and once legal, and
       reports the legaliser's largest move.
     - ``make core-backend`` at 39ed284 (SRAM clock runs): 16 SRAM clock
       cells outside every macro as placed and legal, largest legaliser
       move 8.79 um. A scratch copy of the stage with the release rule
       stops before legalisation (``cts: sram_clock_2 lies inside
       u_banks/u_bank2/u_mem as placed``)
     - Closed
   * - R5-21
     - Release 1.0 carries no spare cells. A logic fault found after the base
       layers (an inverted enable, a missing qualifier term, one register
       bit short) has no gate or flip-flop to reconnect, so the fix needs a
       new base-layer set rather than a metal-only change.
     - Medium
     - ``flow/core/spares.tcl``, sourced by the placement stage after the
       scan stitch, adds 38 clusters on the units' own cells (one for each
       2,000 cells, more while a cell lies over 400 um away, at most one
       for each 250 cells). Each holds 2 INV, 2 NAND2, 2 NOR2, AND2, OR2,
       XNOR2, A22OI, MUX2, BUF_2 and 2 ``sg13g2_sdfrbpq_1``: 532 spares and
       190 ties, 10,411.0 um2 (1.40% of the release cell area). Inputs are
       tied, 8 pins at most a tie; gates, ties and tie nets are
       ``dont_touch``; flip-flops stay free and take their cluster's clock
       from the tree builder. The floorplan check, scan flush and scan
       capture set tied spare flip-flops apart from the chains.
       ``make core-spare-table`` writes every spare's type and place from
       the routed core into the integration guide.
     - ``make core-backend`` at 129bc47; ``signoff run
       signoff/gunnlod_core.toml --only`` design, size, structure, equiv,
       rtl, crossings, gatesim, placement, macros, grid, routing, antenna,
       power, ir, corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions, lvs (23 pass, setup +1.728 ns, hold
       +0.076 ns); ``--only drc`` (pass); ``make core-check-floorplan``,
       ``scan-flush-final``, ``scan-capture`` (pass, 76 spares apart); the
       floorplan check and scan capture fail with one spare's ``D`` moved
       off its tie; the table generator stops on the release database
     - Closed: every check run passes, DRC 0 markers (density not checked)
   * - R5-31
     - Chip mutant 107 (``idle_fire`` without ``~close_fire``) survived: it
       starts the idle flush in the cycle of a close, and an output differs
       only when a hit enters the merge register in that cycle with the idle
       timer at ``idle_max``. No run placed a hit there, and the model put
       lag closes one cycle early against the RTL and let a close due one
       cycle later hold off an idle flush.
     - Low
     - The model takes a lag close in the RTL's cycle and defers an idle
       flush only after a close of the cycle before; the twelve runs' vectors
       are unchanged by it. The ``close_phase`` run sets ``lag_max`` 100 and
       ``idle_max`` 101 cycles, so that both timers reach their limits in one
       core cycle, and sends the link 0 hit 10 ns apart from 40 ns early to
       40 ns late on six link phases (54 arrivals, 1.49 ns of phase a step);
       4 of them reach the merge register in the close's cycle. The RTL
       writes that hit into the open slice; the mutant flushes first and
       splits slice 205.
     - ``signoff run signoff/gunnlod.toml --only function``: chip 107 caught
       by ``test=close_phase``, control mutants 19 of 20; the run passes on
       the RTL (``scripts/bench_runs.sh --runs close_phase``) and fails on a
       copy with the mutant (record 22: slice 205 count 1 against 2)
     - Closed: caught
   * - R5-32
     - ``gl_merge.v:495`` (the lag timer at 65,535 with a close that cannot
       fire) was not reached. With ``lag_max`` 65,535 alone the lag close
       fires in the cycle the timer reaches 65,535, which restarts it; the
       timer holds there only in a cycle in which the close cannot fire.
     - Low
     - The ``lag_hold`` run sets ``lag_max`` and ``idle_max`` to 65,535.
       Link 0 writes slice 700, link 1 passes it with slice 701, and both
       links stay silent for 558 us. The idle timer reaches 65,535 one cycle
       before the lag timer, so the idle flush starts first and the lag
       timer holds at 65,535 through the close steps. The records carry the
       forced flag, not the lag flag, as the model gives them.
     - ``signoff run signoff/gunnlod.toml --only function``: branches 380
       of 380; ``scripts/bench_runs.sh --runs lag_hold``; fails on a copy
       with the idle compare made strict (4 records missing)
     - Closed: covered
   * - R5-33
     - ``gl_merge.v:536`` (a close held for want of a close-queue entry) was
       reached only in a scratch run, the model had no bound on the close
       queue, and the specification gave no outcome for a full queue.
     - Medium
     - The model holds the sort's close queue at 8 closes and the slice
       buffer's descriptor queue at 4 (an entry until its slice's first beat
       has left and its last read is issued), with one close waiting in the
       merge; it refuses a forced close that would find them full. The
       specification's merge section states the queues and what the merge
       does while a close waits. The ``close_hold`` run stops ``host_clk``
       for 30 us behind a slice of 30 hits; both links step three slices
       ahead five times, so that slices 801 to 811 (a slice and two flush
       tokens each step) fill both queues with slice 800, and the close of
       812 waits in the merge while ``base`` stays at 813. A link 0 hit of
       slice 813 is then dropped busy; the unbounded model read it late.
     - ``signoff run signoff/gunnlod.toml --only function``: branches 380
       of 380; ``scripts/bench_runs.sh --runs close_hold``; the vectors of
       the unbounded model fail it (``late_cnt`` 0 against 1, ``busy_cnt`` 1
       against 0)
     - Closed: covered, model and specification bound
   * - R5-34
     - Chip mutant 90 (``flush_emit`` stuck at 0 for ``close_flags``), core
       mutant 26 (``held_hit0`` without reset) and core mutant 30 (bit 0 of
       ``issue_ptr - out_ptr`` stuck at 1 in ``out_ahead``) survive, and
       their whole-core proofs end undecided after 2,400 s, so ``make
       mutant-proofs`` failed with no list of what it missed.
     - Low
     - Each is now tried on a smaller top, with every input free but
       ``scan_en``, held at 0 as the core's claim holds it: core 26 on
       ``gl_merge`` alone (``core26_func``); chip 90 on ``gl_merge`` to
       ``gl_coinc`` and core 30 on ``gl_merge`` to ``gl_slicebuf``, joined as
       in the core (``chip90_chain``, ``core30_chain``), since their unit
       alone differs at its outputs under free inputs (a flush token's
       flags; a descriptor of 0 hits). All three end undecided: exit 2
       after 1,555 s (1,800 s budget), 2,237 s and 2,237 s (2,400 s), and
       again after 1,368, 2,205 and 2,169 s in ``make mutant-proofs``, "no
       relation between the registers was found"; core 26 also with
       ``unset_registers: unseen``, exit 2 after 756 s. They are argued,
       not shown: the flags of a flush token reach only a bubble of the
       scanner's window; ``held_hit0`` is read before its first write only
       with ``scan_en`` at 1, which the core takes throughout shift and the
       model refuses; and the merge closes a slice with 1 to 512 hits. ``make mutant-proofs`` now runs every
       proof and lists each miss (differs, undecided or not run).
     - ``make mutant-proofs``: core 92 and core 99 proved; chip90_chain,
       core26_func and core30_chain listed as undecided, exit 2;
       ``signoff run ... --only function``: chip 90 and core 26 and 30
       survive, inside the bars (chip 30 of 30 and 19 of 20; core 28 of 30
       and 18 of 20)
     - Open: three undecided proofs, again undecided on 2026-12-24 with a
       7,200 s budget and by two other engines (SymbiYosys's PDR, ABC's
       dprove); chip 90, core 26 and core 30 argued, not shown; survivors
       inside the bars
   * - R5-35
     - The bench holds twelve runs at most (the design check fails a
       thirteenth), and all twelve are taken, so the runs that catch chip
       107 and cover ``gl_merge.v:495`` and ``gl_merge.v:536`` cannot join
       them.
     - Low
     - ``close_phase``, ``lag_hold`` and ``close_hold`` run as an extra
       bench of the same bench file and vectors (``[[extra_bench]]`` in both
       sign-off configurations). Coverage and mutants count them in ``make
       signoff``; at a release the twelve alone bind, where branches read
       378 of 380 and chip control mutants 18 of 20, both inside the bars.
     - ``signoff run signoff/gunnlod.toml --only function`` and the core's:
       branches 380 of 380 with the extra bench, 99.5% by the twelve alone
     - Open: the three runs count outside a release only
   * - R5-41
     - The throughput figure met its bar only by rounding. The ``workload``
       run offers exactly 25.000 Mhits/s, measured 24.998 Mhits/s by its
       slope over 71.6 us, and printed ``FIGURE sustained_mhits 25.00``
       against the chip's minimum of 25.0. At the links' own rate a
       delivered rate reads above 25 Mhits/s only by noise (resolution
       about 0.007 Mhits/s), so the goal could not show margin.
     - Medium
     - A ``rate`` run offers 25.749 Mhits/s: both link clocks at 9.709 ns
       (3% fast, ``+link_period_ns=9.709``), each hit at 0.9709 of its
       stimulus time, slices of 10 hits with no guard hits. It alone prints
       ``sustained_mhits``, the rate delivered at the output pins to
       0.001 Mhits/s, and only when no hit is lost. Its loss check (events
       sent equal to hits offered, every drop counter 0) fails the run. The
       ``workload`` run keeps its own rate check, prints no figure and stays
       the activity for power. At 9.709 ns the worst link-clock setup slack
       at the slow corner is +1.194 ns at the chip and +1.357 ns in the core
       (+1.485 and +1.648 ns at 10.0 ns). The rate run takes the place of
       ``short_slices`` among the twelve sign-off runs.
     - ``signoff run signoff/gunnlod.toml --only function`` (figure
       25.746); ``--only bench,placement,goals`` (goal 25.746, at least
       25); ``make bench-rate``; ``make bench-rate-fault`` (31.25 Mhits/s
       on 8.0 ns link clocks: 20 of 1,800 hits lost, run fails, no figure);
       the rate run at link period 10.0 ns reads 24.998 and fails the goal
     - Closed: 25.746 Mhits/s delivered of 25.749 offered, 0 hits lost
   * - R5-51
     - The integration guide bounded ``rst_n`` from the chip pin to the
       core's pin by 1.0 ns and each scan chain entry by 8.51 ns, "as the
       chip does"; the chip's constraints bound them at 8.51 ns and 40 ns.
       On the release chip (commit 54f5264) at the slow corner, the guide's
       bounds fail ``rst_n`` by 2.937 ns (the core's view checks it 3.514 ns
       before the bound) and ``lk0_d[4]`` and ``lk0_d[5]`` into ``lk1_clk``
       by 0.087 and 0.028 ns. The guide also had the tester change inputs
       10 ns after the clock, so that no test input needed hold delay, where
       the constraints allow 0 to 10 ns. It did not say which mode the core's
       Liberty views represent, nor how shift and capture are timed.
     - Medium
     - The guide quotes the constraints: ``rst_n`` 8.51 ns to the core's pin
       with no hold check, the view's check carrying the core's 7.51 ns;
       scan entries 40 ns from the link clock's edge at the chip pin to the
       other clocks, no hold check; tester inputs 0 to 10 ns, with the hold
       delay inside the core. Every Liberty view is func mode
       (``test_mode`` and ``scan_en`` at 0); the guide lists what the views
       leave out (scan-out muxes, test-mode clocks, ``rst_n`` in test mode)
       and times shift and capture at the chip on the views with one 40 ns
       clock, inside the core by its own sign-off, and flat.
     - Integration bound runs (release chip, slow: ``rst_n`` +4.573 ns,
       worst scan entry +31.403 ns with the constraints' bounds);
       ``make checks-flat-timing`` (shift and capture at slow and fast)
     - Closed: guide and constraints agree; both runs pass
   * - R5-52
     - The IR feed points of the chip's sign-off (``[power] sources``, 8 on
       VDD and 8 on VSS) were typed from the power-grid stage's printout,
       and nothing compared them with the layout. A change of the pad ring,
       or a point typed 10 um off (VDD at 1646.50 um in place of 1636.50 um
       on ``u_pad_vdd_s0``), left the configuration feeding the grid where
       no pad strap lies, unseen.
     - Medium
     - ``make checks-feed-points`` reads the chip's power-grid database,
       finds each supply pad's rail at its inner edge and the straps that
       leave it, and fails when a configured point lies on no strap or a
       strap has no point, printing both lists in the configuration's form.
       It is a step of ``make signoff``.
     - ``make checks-feed-points`` on the release chip's power-grid and final
       databases; a copy of the configuration with one VDD point moved
       10 um (IR feed point check runs)
     - Closed: PASS on the release chip (8 and 8 points); FAIL on the moved
       point (2 differences)
   * - R5-61
     - The guided core's ``rst_n`` trunk takes margin from every reset
       synchroniser's assertion bound (7.51 ns). Flat timing, func, slow
       corner, on the cc0131e core and chip: ``u_rst_core/u_bypass/A1``
       +0.850 ns (release 1.0: +1.345 ns), ``u_rst_host/u_bypass/A1``
       +0.998 ns (+2.399 ns), ``u_rst_lk0/u_bypass/A1`` +1.014 ns (+2.775 ns
       or more). The path to ``u_rst_core`` holds six delay cells, 3.449 ns,
       against four, 2.252 ns, and 2.164 ns of buffers against 2.865 ns:
       hold delay, not wire, takes the margin. Five of the delay cells
       (2.817 ns) stand between the pad and the trunk's first split
       (``u_core/input9516``), which also feeds ``u_rst_ring``, whose
       removal check in capture at the fast corner is the nearest behind
       them (+0.352 ns). Release 1.0 split the trunk at its input buffer
       and kept the ring's delay cells on their own branch. The clock and
       reset unit has no guide: ``u_rst_core`` moved from (746, 559) to
       (900, 529) um, ``u_rst_host`` from (516, 767) to (776, 726) um. The
       core's slow view now checks ``rst_n`` at 4.926 ns against
       ``host_clk`` and 4.700 ns against ``lk0_clk`` (release 1.0: 3.178
       and 2.580 ns, worst 3.530 ns against ``core_clk``), so the chip's
       share of the 8.51 ns bound falls from 4.98 to 3.58 ns, while the
       integration guide (Timing views and budgets) quotes 3.514 ns.
     - Medium
     - Before hold repair, ``rst_n`` is split at its pin into one branch
       a synchroniser: the synthesis tree (4 buffers and inverters) is
       removed, the port net drives one ``sg13g2_buf_4`` a synchroniser
       in the pin's row, and the port net and the five split buffers are
       kept from repair, so that each removal check's delay stands on
       its own branch. Each reset synchroniser is guided in its
       domain's box during global placement (links, framer, sort corner,
       ring). Commit d67d468. The
       integration guide (Timing views and budgets) takes the new slow
       view's figure, 2.815 ns against ``host_clk``.
     - ``make checks-flat-timing`` on the rebuilt core and chip: each
       ``u_bypass/A1`` in func at slow at or above release 1.0's margin
       (+1.345 ns for ``u_rst_core``), every removal check in capture at
       fast met; the ``rst_n`` checks of the core's slow view
     - Open, timing met: ``make checks-flat-timing`` on ``build/so_x``
       (d67d468) passes in every mode and corner; ``u_bypass/A1`` func
       slow +4.647 ns (``u_rst_core``), +3.258 ns (``u_rst_host``),
       +3.108 ns (``u_rst_lk0``), +3.276 ns (``u_rst_lk1``), +6.249 ns
       (``u_rst_ring``); stage removal in capture at fast +0.278 ns or
       more; the core's slow view checks ``rst_n`` at 2.815 ns worst.
       Closed: release 1.1 run (commit 00bb808), flat timing passes in
       every mode and corner; the core's slow view checks ``rst_n`` at
       3.334 ns, and in the chip sign-off the path reaches the core's pin
       at 0.448 ns against a required 5.176 ns (+4.728 ns), the figures
       that the integration guide (Timing views and budgets) gives.
   * - R5-62
     - The plan takes bus B from the channels' read muxes down the spine to
       the sort. On the guided core the bus B station (``u_banks/rd_data``,
       49 registers) stands in channel B's west half, on the sort's side of
       the spine, at x 338 to 789 um (median 483 um). Release 1.0 had it on
       the spine, at x 771 to 1,040 um (median 848 um). Channel A's read
       data then takes the way over B2 and B4, where only Metal5 and
       TopMetal1 are free (5 of B2's 48 capture nets are routed over them).
       All 10 gcell edges over at placement (run ``g_plan6``; 1 in
       ``g_none``) are vertical edges one track over B4's pin edge, x 496.8
       to 604.8 um, y 1,209.6 to 1,252.8 um, and their nets include B2's
       capture bits (``bank_regs[2].capture[25]``, ``[28]``) and B5's
       (``bank_regs[5].capture[16]``). The routed flow's global route
       leaves 7 edges over against 2. In the bus plan the hop from capture
       to read data grows from 1,245 to 1,794 um and from 2 to 15
       repeaters (slack +5.145 to +4.068 ns), and the hop from read data to
       the sort from 1,664 to 1,969 um and from 21 to 31 repeaters
       (+3.731 to +3.516 ns).
     - Low
     - Station guide (d67d468): the 49 station registers and the read
       muxes in front of them (366 cells) in (798, 1001) to (878, 1163)
       um, the spine's foot inside the macro halos. Tried and withdrawn
       (bf5a8d9, e2ca066): each channel's 4:1 mux in its own box in the
       spine beside its banks' capture gap, which left 10 edges over at
       placement over B5 on write data and bank control nets, 1 at the
       routed flow's global route, and 631 delay cells against 519.
     - ``make core-place``: no more than 1 gcell edge over at placement and
       none over an SRAM, station registers between x 788 and 888 um;
       ``make checks-bus-plan`` on the routed core
     - Open: release 1.1 run (commit 00bb808): placement leaves 2 gcell
       edges over the adjusted capacity (each with free tracks),
       the routed flow's global route 2, detailed routing 0 violations.
       Both placement edges are vertical, in channel B at B5's pin edge
       (x 1,216.8 to 1,224.0 um, y 1,216.8 to 1,231.2 um), none over B4.
       Before:
       ``make core-place`` (run ``p2_a``) leaves 10 gcell edges
       over at placement, the same vertical edges over B4 (x 496.8 to
       604.8 um), now on B2's capture bits to the mux in the spine, scan
       links from B2 to B4, ``u_sort/read_index[0]`` and
       ``bank_read[0]``; 35 of 49 station registers between x 788 and
       888 um (median 808 um); routed global route 7 edges over. Routed
       bus plan: capture to read data 1,271 um, 0 repeaters, +5.054 ns;
       read data to sort 2,161 um, 60 repeaters, +2.984 ns.
   * - R5-63
     - The plan places the control ring and the clock and reset unit in
       the south-west beside the south pins. The guided core gives that
       corner to the sort and leaves the ring without a guide. Its 128-bit
       shift register spreads over x 378 to 1,438 um and y 650 to
       1,198 um, with 64 ring cells in the bank array's rows.
       ``shift_register[0]`` stands at (1,331, 839) um, 1,902 um of
       Manhattan distance from ``ring_in`` (release 1.0: 868 um), and
       ``shift_register[127]`` 1,674 um from ``ring_out`` (642 um). The
       ring's test clock mux ``u_tm_ring`` moved from (228, 8) to
       (225, 529) um, and ``u_rst_ring/u_bypass`` stands 525 um north of its
       two stages. The worst capture hold into the core at the fast corner is
       now ``ring_in`` to ``shift_register[0]``, +0.126 ns (release 1.0
       worst: +0.251 ns). The specification (Physical plan, Pins) still
       places the south pins under the control ring.
     - Low
     - Ring guide (d67d468): 268 cells (128 shift register stages, their
       load muxes, load and acknowledge logic with their synchronisers,
       ``u_rst_ring``) in (372, 490) to (529, 620) um, between the links
       and the histogram on the sort's box; ``u_tm_ring`` and
       ``u_rst_core`` join the sort's south-west box beside the south
       pins; the configuration registers stay free.
     - ``make core-place`` (ring positions, ``ring_in`` and ``ring_out``
       distances); ``make checks-flat-timing``: capture hold into the core
       at fast
     - Closed: ``make core-place`` (run ``p2_a``): shift register at x
       333 to 697, y 510 to 779 um, no ring cell north of the band;
       ``shift_register[0]`` 905 um from ``ring_in``,
       ``shift_register[127]`` 596 um from ``ring_out``; ``u_tm_ring``
       at (177, 8) um. ``make checks-flat-timing`` on ``build/so_x``:
       capture hold into the core at fast +0.232 ns (``lk0_d[0]``), the
       ring's inputs at or above it. ``u_rst_ring``'s stages and bypass mux
       stand together at (106 to 110, 11 to 19) um, beside ``rst_n``.
   * - R5-64
     - The flow now builds the guided core, but the specification's
       Physical plan (all but the guide table and the Output group), the
       bus plan and the integration guide give the routed release 1.0
       core's figures, and no whole sign-off ran on the guided core. Bus A,
       B and C: 7,275, 3,334 and 4,602 um with slack +2.999, +2.426 and
       +1.964 ns, against 6,218, 4,031 and 2,741 um with +2.563, +2.581 and
       +1.633 ns. Slice-buffer read, routed: +1.964 ns, against +1.633 ns,
       since SB0's clock advance at the tree stage is 0.530 ns against
       0.746 ns. Placement: 1 gcell edge over, against 10. Delay cells: 801,
       against 519. Clock trees: 1,191 cells and 0.411 ns core skew,
       against 1,148 and 0.238 ns. The spine is said to carry bus B down
       (R5-62). ``out_clk`` at its pad: 6.203 ns, against 5.568 ns late at
       slow. Power (26.94 mW), IR drop (0.082%), DRC, LVS, the benches on
       the netlists and the final netlist's equivalence are not judged on
       the guided core (Core placement guides, Not run).
     - Medium
     - A whole ``make signoff`` from a clean checkout of the guided flow.
       The bus plan is regenerated from that run, and the Physical plan,
       Clocking, Power grid and the integration guide's figures are
       restated from it. Until then the Physical plan marks each figure
       that belongs to release 1.0.
     - ``make signoff`` from a clean checkout at the commit that carries
       the guides; ``make checks-bus-plan`` on its routed core
     - Closed: release 1.1 run (commit 00bb808), SIGNOFF PASS at both
       levels; the bus plan is regenerated from it, and the Physical plan,
       Clocking, Power grid and the integration guide carry its figures
   * - R5-65
     - The first whole sign-off of the guided core (commit 65f715f) passed
       every step, yet ``make checks-clock-tree`` read the routed SRAM
       clock advance 0.596 to 0.704 ns: B5 (0.700 ns) and B6 (0.704 ns)
       outside 0.6 +/- 0.1 ns. The clock tree stage judged on global
       routes (0.543 to 0.592 ns), which read B4 to B7 0.09 to 0.12 ns
       below the extracted routes, and its window barred the feeds that
       would have landed inside.
     - Medium
     - The route stage measures every SRAM's advance on its own extraction
       after detailed routing and stops outside the window, taking back
       its database (``flow/core/sram_clock.tcl``, shared with the clock
       tree stage). The clock tree stage aims at 0.52 ns and stops outside
       0.1 ns of its aim. Commit 00bb808.
     - Route stage with the old aim of 0.55 ns on the 65f715f placement:
       stops with 3 SRAMs outside (seen failing); release 1.1 run and
       ``make checks-clock-tree``
     - Closed: release 1.1 run, route stage 0.537 to 0.650 ns, sign-off
       extraction 0.552 to 0.667 ns, every SRAM inside
   * - BL-01
     - The core's fill stage places plain fill cells only, on the statement
       that the kit's decap cells break rule M1.b. No run behind it is
       recorded: it comes from sign-off's documentation (``signoff help
       decks``). The core carries no decap cells.
     - Low
     - Next base-layer release: decap cells in the core's fill stage, judged
       by the core's sign-off DRC. The kit's deck (main and extra rules) on
       two small blocks of decap cells beside 17 cell types in every
       orientation finds 0 markers, M1.b included; with 0.05 um between
       cells it finds 25 M1.b markers (``runs/base_layer_items.rst``).
     - ``scripts/decap_rows.py`` and the kit's ``run_drc.py``, 2026-12-24
     - Open: for the next base-layer release
   * - BL-02
     - The ring and station guides are released after global placement, and
       the incremental pass moves their cells out of their boxes: ring
       median (519, 663) um against (372, 490) to (529, 620), 577 of 586
       cells outside; station median (808, 1183) um against (798, 1001) to
       (878, 1163), 44 of 49 registers outside (release 1.1's placement).
     - Low
     - Next base-layer release: keep the two groups bounded through the
       incremental pass, and check each guide's median against its box in
       the placement stage. Timing holds with the cells where they stand
       (core setup +1.572 ns).
     - ``python3 scripts/guide_drift.py build/core/place.def`` on release
       1.1's build, 2026-12-24 (``runs/base_layer_items.rst``)
     - Open: for the next base-layer release
   * - BL-03
     - Activ density of the core alone is 32.69% against at least 35%
       (AFil.g): the rows hold cells and fill cells, and no Activ fill is
       drawn in the SRAM halos or the block margin.
     - Low
     - Next base-layer release: Activ fill in the SRAM halos (117,619 um2)
       and the block margin (50,883 um2) at the core's fill step. AFil.g
       needs 64,965 um2 more Activ, 159,158 um2 of fill area at the chip's
       pattern (40.8%). The chip's density run passes Activ over the die.
     - ``make signoff-core-density`` (release 1.1 run, pending row);
       ``scripts/activ_room.py build/core/final.def 10 32.69``, 2026-12-24
       (``runs/base_layer_items.rst``)
     - Open: for the next base-layer release; pending row of the density
       variant

Release 1.2: pile-up veto and its ECO plan
------------------------------------------

One fresh reader reviewed the specification change for configuration bit 55
(``pileup_veto``: the specification's Control ring and Scanner sections, the
interface description's Configuration word and Where requests meet), the
ECO plan (``eco/README.rst``), the RTL patch, the ECO stage
(``flow/eco/eco.tcl``), the ECO's constraints and both ECO sign-off
configurations against the requirements, at commit cf18600. The stage's run
of 2026-12-24 16:57 UTC on release 1.1's routed core (``build/eco/core``,
``reports/eco_changes.txt`` and ``reports/eco_paths.rpt``) predates commit
3df96d8, which adds the repeaters. The ``pileup`` run on that run's
``final.v`` was made for this review: ``eco/make_src.sh`` at cf18600, then
``CORE_FINAL=<final.v> scripts/bench_runs.sh --level core-final --runs
pileup`` in ``build/eco/src`` (2026-12-24, 17:11 UTC, 5 s). R6-01 to
R6-05 and R6-14 must be closed before the release 1.2 sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R6-01
     - The stage moves every functional load of ``u_coinc/window_veto[7]``
       to ``eco_leaving_veto``, the register's own hold path included.
       The register is an enable flip-flop on a free-running clock leaf. Its
       hold mux ``u_coinc/_08378_`` (``sg13g2_a22oi_1``) takes the inverted
       output through ``u_coinc/_05358_``, which also feeds the leaving
       logic (``_05359_``, ``_05360_``) and is one of the 3 loads moved. In
       every cycle without a shift the register now loads
       ``window_veto[7] | (pileup_veto & window_hit[7][0])``. A pile-up hit
       that waits at the window's exit while the bit is 1 therefore stays
       vetoed after a load sets the bit to 0, where the specification and
       the patched RTL send it. Case: ``pileup`` run, slice 1300, load 1 to
       0 while the last 8 hits wait: the hit at fine 360, channel 140 is
       lost. The run on the ECO netlist fails: ``vetoed_cnt is 50,
       expected 49`` after configuration 5, ``55, expected 54`` after 6,
       ``records: 1 missing``, 273 of 274 records. The equivalence with
       ``pileup_veto`` held at 0 passes (exit 0) and cannot see it. No stop
       of the stage sees it either.
     - High
     - Keep the register's hold path on its own output. ``_05358_``
       stays on ``window_veto[7]`` (the hold mux's input is then its only
       load). A spare ``sg13g2_nor2_1`` of ``spare_coinc_3`` gives
       ``~leaving_veto`` from ``window_veto[7]`` and ``eco_pileup_hit`` to
       ``_05359_/A1`` and ``_05360_/A1``. ``_08396_/C`` and ``_05618_/B``
       take the OR's output. The stage finds by query each load whose
       output reaches the register's own D pin, leaves those loads in place,
       and splits a shared cell as above.
     - ``pileup`` run on the ECO core and chip netlists
       (``make eco-bench``); ``make eco-equivalence``; sign-off ``equiv``
       and ``rtl`` of the ECO core
     - Closed: the stage keeps ``_05358_`` on the raw bit and a spare NOR
       feeds its other loads (commit 24fd454); the ``pileup`` run
       passes on the ECO core and chip netlists and ``make
       eco-equivalence`` proves the ECO core equal to the patched RTL
       (release 1.2 run)
   * - R6-02
     - The plan says "No new timing exception", but the ECO's constraints
       add ``set_max_delay -ignore_clock_latency`` 8.51 ns and
       ``set_false_path -hold`` from the spare that drives
       ``eco_shadow_pileup`` to ``core_clk``. That crossing is about 1.4 mm
       long: shadow bit at (506.88, 672.84) um, configuration mux at
       (1395.36, 147.42) um. Its correctness rests on the shadow bit being
       stable from two core edges before ``load_event`` until the next
       acknowledged load. Sign-off's crossing check (scheme qualified)
       checks the mux select's source, not data stability. No proof or
       bench assertion shows that stability for this bit.
     - Medium
     - The plan lists the exception with its reason (ECO plan, Timing of the
       new paths). The patched bench's shadow assertion
       (``scripts/bench_runs.sh --shadow``, in the four-state simulator and in Verilator) checks
       all 56 shadow bits, ``shadow_pileup`` included: at each core edge with
       ``load_event`` at 1 they read the same at that edge and the 2 before
       it, and they hold until a ``ring_clk`` edge finds the acknowledge back.
       Probes come from the RTL or are found in a netlist. In every run of
       the patched RTL and of the ECO core netlist the shortest margin is 2
       core edges and every hold ends on the third ring edge after the
       take. ``make -f eco/src.mk eco-shadow-fault`` fails two faulty ring
       copies under ``build/`` (toggle through one flop: take 1 edge after
       the change; ``shadow_pileup`` loaded while the handshake is open:
       changed 10 core edges after the take), in both simulators, where no
       record or counter differs.
     - ``make -f eco/src.mk eco-bench`` (``rtl``, four-state and Verilator, 13 of
       13 runs; ``core-final`` on the corrected stage's trial netlist, 13 of
       13) and ``eco-shadow-fault``, commit 477909a, 2026-12-24
       (Release 1.2 bench record, Shadow assertion)
     - Closed: the shadow assertion passes on the RTL, the ECO core netlist
       and the chip netlist around it (``eco-bench-netlists``, release
       1.2 run) and catches both faulty ring copies
       (``eco-shadow-fault``)
   * - R6-03
     - The goal ``nets_rerouted`` at most 24 is the count of the stage's run
       without repeaters, not of the plan. Commit 3df96d8 adds a spare
       ``sg13g2_buf_2`` on each new branch longer than 600 um. The shadow
       bit to the configuration mux is 1,414 um (Manhattan), and the
       ``load_event`` branch (``u_ring/_0018_``) broke the slow slew limit.
       That adds ``eco_load_event_far`` and ``eco_shadow_pileup_far`` and
       the buffers' tie nets: 26 nets or more, so the goal fails. The core's
       ``[frozen]`` lists no layer, so sign-off counts the nets that changed
       and never compares them with the plan's list.
     - Medium
     - The plan lists every net that the ECO touches: new, moved from,
       scan, reset, repeater and tie nets. The goal takes that count. The
       stage stops when its touched list differs from the plan's list.
     - ECO stage report; sign-off goals of the ECO core
     - Closed in release 1.3 (R8-06): the stage routes the 29 touched nets
       with every other wire held, and sign-off counts 29 (release 1.2: 40)
   * - R6-04
     - Nothing compares the masks. ``[frozen]`` ``base_layers`` compares the
       databases (cells, places, fill cells) at each level, but the chip GDS
       that becomes the masks is remade by the merge, seal ring and fill
       scripts. ``flow/chip/fill.py`` draws the Activ and GatPoly fill. A
       change between the two builds in a script, a setting or the kit
       would alter a base mask of a taped-out chip, and no check would see
       it. The claim "only metal and via layers change" rests on reading
       the scripts.
     - Medium
     - ``make eco-base-layers`` (``eco/base.mk``) runs
       ``scripts/gds_base_compare.py`` on release 1.1's and the ECO's final
       GDS, core and chip. Metal and via layers are the 13 layer numbers of
       Metal1 to TopMetal2 and Via1 to TopVia2 in the kit's layer map, read
       at run time; every datatype of them is skipped. Every other layer and
       datatype (Activ, GatPoly and their fill 1/22 and 5/22, Cont, NWell,
       pSD, ThickGateOx, EdgeSeal, Passiv, TEXT, prBoundary) must be
       identical: the top cells, each cell's own base shapes (hash of the
       sorted shapes per layer/datatype) and each cell's instances of cells
       that hold base shapes (name, transformation, array), by cell name.
       A base cell added, removed, renamed or moved fails, exit 1, with the
       first differences listed. Metal and via shape counts per layer and
       the cells whose metal changed are listed as information; a metal
       change outside the core does not fail.
     - ``runs/eco_base_layers.rst``: fault run (one ``sg13g2_sdfrbpq_1``
       instance moved 0.005 um, one Activ shape of ``sg13g2_inv_1`` moved
       0.005 um: both FAIL, exit 1; a metal-only move passes); release 1.1
       against the 17:21 ECO core and 17:26 ECO chip GDS, 2026-12-24 17:29
       UTC, commit d73e591: core PASS (10 base layers, 133,756 instances,
       10.4 s), chip PASS (20 base layers, 134,280 instances, 15.7 s), metal
       changed in ``gunnlod_core`` only
     - Closed: ``make eco-base-layers`` is a step of ``make signoff``
       (release 1.2 run)
   * - R6-05
     - The stage's record does not time the paths that the plan names.
       ``eco_paths.rpt`` gives one path per endpoint through 6 nets, so it
       has no line for ``load_event`` (``u_ring/u_sync_load`` across the
       core to the configuration mux's select), for the scan links into the
       spares (``u_ring/shift_register[31]``,
       ``u_coinc/window_hit[4][42]``), or for recovery and removal at the
       two ``RESET_B`` joins. In the 16:57 run both long nets had no
       repeater, and the shadow spare's output took 1.175 ns at slow. The
       stage's slew and capacitance report was still empty, while sign-off
       found the ``load_event`` branch 0.025 ns over the slow slew limit
       (commit 3df96d8). The stage's electrical stop reads lower than
       sign-off.
     - Medium
     - The stage reports, at each scene, the worst setup and hold path from
       and to every new or rewired pin (``-from``/``-to``, recovery and
       removal included), and the slew and load of every touched net. It
       stops on a slew within 10% of the limit, because its extraction
       reads below sign-off's. The record quotes each path's slack.
     - ECO stage report; sign-off ``timing`` of the ECO core
     - Closed: ``eco_paths.rpt`` reports the worst path into every pin of the
       used flip-flops (data, scan, recovery and removal) and through
       every new net; the stage stops on any slew, capacitance or
       fanout violation of its extraction, and a branch over 600 um
       gets a spare repeater beside its driver (the ``load_event``
       branch)
   * - R6-06
     - The specification and the interface description say that
       ``pileup_veto`` "reads 0" after a reset, but nothing reads the
       configuration: status bits 127:119 read 0. A refused load (handshake
       still open, loads under 8 ``ring_clk`` cycles apart, core in reset)
       leaves the old value in force, and the host cannot see it. On a
       release 1.1 chip bit 55 is ignored, and nothing tells the host which
       release it drives. Case: the host writes bit 55 = 1 to a release 1.1
       chip or into a refused load. Pile-up hits are sent and counted as
       events, and no status shows it.
     - Medium
     - Status bit 119 carries ``pileup_veto`` as the previous load applied
       it: a spare ``sg13g2_mux2_1`` on ``sr[119]``'s load input, fed from
       the configuration bit. That bit changes only on a ``load_event``, so
       a load reads it as it reads the holding register, qualified by the
       acknowledge, with its own crossing entry. Until then the documents
       say "is 0", not "reads 0", and state that a refused load is not
       reported.
       Done: the RTL of release 1.2 is fixed, so no status bit carries the
       field. The specification (Control ring) and the interface description
       (Ring, Configuration word) say "is 0", state that the configuration is
       write-only, that a refused load is not reported, how a host knows a
       load is in force (the load rules, a read that returns a snapshot, a
       reserved bit of 127:119 set in the word reads back 1 after a refused
       load, the release known to the host), and that an event with
       ``pileup`` set shows the bit at 0. The bench checks that the read after
       a refused load returns the word shifted in (``F`` lines).
     - ``pileup`` run, ``F 12`` (load refused on the second ``ring_clk`` edge
       after the core's release), on the patched RTL and the ECO core
       netlist, commit 477909a; its fault run (``F 11``)
     - Closed in the documents and the bench. Status bit 119 carrying the
       field is left for a release that changes the RTL
   * - R6-07
     - Every domain enters reset when ``rst_n`` falls, so ``pileup_veto``
       is 0 whichever domain is held in reset longer. The row "with the ring
       alone held in reset the configuration keeps its value" can only keep
       0. The ``pileup`` run's "reset of the ring alone with the bit at 1"
       (``ring_clk`` stopped 15.6 us from 401.83 us, ``rst_n`` low 400 ns
       from 402.03 us) shows the clear by ``rst_n`` (``vetoed_cnt`` 6, as
       release 1.1), not a kept value. No run holds the core alone in
       reset with the bit at 1, and no run makes the first accepted load
       after a reset carry the bit, as the requirements ask for an access in
       the first cycle after each reset.
     - Low
     - The interface row says that after ``rst_n`` the bit is 0 until the
       first accepted load, whichever domain stays in reset longer. The
       ``pileup`` run adds a reset with ``core_clk`` stopped and a load
       with bit 55 = 1 on the first ``ring_clk`` edge that accepts a load
       after the core leaves reset, then a second such reset with the load
       one edge earlier (refused), each followed by pile-up hits.
       Done as written: configuration 10 sets the bit, then two core-alone
       resets (``core_clk`` stopped 13.5 us around ``rst_n``). Configuration
       11 (bit 1) on the third ``ring_clk`` edge after the core's release is
       taken and slices 1900 and 1901 lose their pile-up hits; configuration
       12 on the second edge is refused and slices 2000 and 2001 send them
       (the bit is 0 from the reset). The specification and the interface
       say that the bit is 0 after ``rst_n`` until the first accepted load,
       whichever domain stays in reset longer. The run stays one of the 12.
     - ``pileup`` run (316 hits, 295 records) on the patched RTL in the four-state simulator and
       Verilator and on the ECO core netlist, commit 477909a; sign-off
       ``design`` and ``bench`` of both ECO configurations (12 runs, 7.57 s
       of simulation)
     - Closed: the ``pileup`` run with its core-alone resets passes on the
       RTL, the ECO core netlist and the chip netlist (release 1.2
       run)
   * - R6-08
     - With the bit at 1 the host loses the pile-up count. Events no longer
       carry the flag, and ``vetoed_cnt`` adds pile-up vetoes to guard hits
       and hits near them. The rate of rejected pile-up, which a
       spectrometer's count-rate correction needs, cannot be told apart
       from the guard channels' rate.
     - Low
     - The interface says that with the bit at 1 the pile-up count is not
       available. A separate pile-up counter goes on the list for the next
       base-layer release.
       Done: the specification (Scanner) and the interface description
       (Configuration word, Status word) state that ``vetoed_cnt`` counts
       guard hits, hits near them and pile-up vetoes together, with no field
       to tell them apart, and leave a pile-up counter to a base-layer
       release. No RTL change.
     - Document review of the specification and the interface description,
       commit 728bec3
     - Closed
   * - R6-09
     - ``vetoed_cnt`` wraps at 16 bits, and the interface gives no longest
       interval between reads. With pile-up vetoes added it can step at the
       full 25 Mhits/s, so it wraps every 2.62 ms (65,536 hits), and a host
       that reads less often cannot count the wraps.
     - Low
     - The interface states the longest read interval: 65,536 hits at the
       links' 25 Mhits/s, 2.6 ms.
       Done: snapshots at most 2.62 ms apart (65,535 steps at the rated
       25 Mhits/s; 65,536 / 25e6 = 2.62 ms), 2.54 ms with both link clocks
       3% fast; each interval's count is the difference of two reads modulo
       65,536 (specification, Control ring; interface, Status word).
     - Document review of the specification and the interface description,
       commit 728bec3
     - Closed
   * - R6-10
     - A load that changes ``pileup_veto`` applies to the last 8 hits of
       the stream, which can belong to slices closed up to ``idle_max``
       earlier (8,192 cycles, 69.7 us at reset; 558 us at 65,535). The
       output does not show which value a hit saw. The documents give the
       test's way to place a load (while the scanner waits), but not the
       host's way to switch at a known slice.
     - Low
     - The interface gives the host's procedure: pause the front-ends for
       ``idle_max`` so that an idle flush empties the window, then load.
       Otherwise up to 8 earlier hits take the new value.
       Done: the interface (Configuration word) gives the four steps (pause
       both links; wait for the idle flush and for the last slice's records
       to leave; load and read once more; resume), and states that a load
       while hits flow gives the new value to the last 8 hits of the stream,
       up to ``idle_max`` cycles old (558 us at 65,535), which no record
       shows; the specification (Scanner) says the same. The ``pileup`` run
       loads after an idle flush in each phase and in mid-slice twice.
     - Document review, commit 728bec3; ``pileup`` run
     - Closed
   * - R6-11
     - The chain choice ignores chain length. Both new flip-flops joined
       chains of 881 (chains 0 and 3, now 882), while chains 1 and 5 hold
       880. The longest chain grows by one, so release 1.2 parts need their
       own shift count on the tester. The integration guide, the flow
       document and the README give 880 to 881.
     - Low
     - Among chain slots within reach that meet hold, the stage prefers the
       shortest chain. The integration guide gives the chain lengths of
       each release.
     - ECO stage report (chain lengths); scan flush on the ECO netlists
     - Closed: the chains stay within the floorplan check's 2% balance (880
       to 882 flops; ``make eco-check-floorplan``, 42 passed); the
       documents give 882 for chains 0 and 3
   * - R6-12
     - The fill redraw is not measured. The stage stripped 12,278 fill
       squares in 1,604 gcells and drew 8,330. No figure gives the metal
       density of those tiles or of the block before and after. The core's
       DRC does not check density, and the chip's density run counts the
       whole die.
     - Low
     - The stage reports the fill area stripped and drawn on each layer
       and the block's density on each layer before and after. The density
       variant runs on the ECO core, and the README quotes it.
     - ECO stage report; density variant on the ECO core
     - Closed: the stage reports each layer's fill before and after (Metal1
       16.37% to 15.56% of the block, Metal5 42.92% to 41.55%); the
       density variant on the ECO core gives every layer inside its
       limits but the three die-wide rules
   * - R6-13
     - The crossing entry names the spare instance
       (``spare_ring_0_sdfrbpq_1_0``) that the stage picks by query, while
       the ECO's constraints find it by its net. If the query picks another
       spare, sign-off's crossing check fails on a name that matches nothing
       until someone edits the entry by hand.
     - Low
     - Name the register by its output net: ``from =
       ["eco_shadow_pileup"]``.
     - Sign-off ``crossings`` of the ECO core
     - Kept: the crossing entry names the register as sign-off names it; the
       stage's query is deterministic, and a different pick fails
       sign-off's crossings check, which no run passes unseen
   * - R6-14
     - No stop and no step checks the ECO's function before sign-off. The
       stage's stops (spares, DRC, opens, antennas, slack, electrical) all
       pass R6-01. ``eco-bench`` on the ECO netlists, ``eco-equivalence``,
       ``eco-equivalence-release`` and ``eco-stage-faults`` are not steps
       of ``make signoff``, and no ECO view waits for them. The first check
       to see a functional fault is then sign-off's ``equiv`` or ``bench``
       on the ECO core, at the end of the build.
     - Medium
     - The ECO's views wait for the ``pileup`` run on the stage's netlist
       (5 s). ``make signoff`` runs ``eco-bench`` (core and chip final),
       both equivalence runs and ``eco-stage-faults`` as steps. Only exit
       0 passes.
     - ``make signoff``; the ``pileup`` run on the ECO netlists
     - Closed: ``make signoff`` runs both equivalence runs, the bench on the
       ECO's netlists, the bench fault on release 1.1 and the shadow
       fault; ``make eco-stage-faults`` sees 4 of 4 stops fail on bad
       inputs

Release 1.1 review corrections
------------------------------

A read of release 1.1 as taped out (records to e8dd32f) found the items
below; they change no base layer. R7-01 to R7-09 give each finding, its fix
and the run that covers it; the base-layer items stand as BL-01 to BL-03
above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R7-01
     - The chip's sign-off takes the core as a passed black box and its
       checked copy holds the core's shapes only in part, so chip shapes
       that meet the core (supply vias onto the core's TopMetal1, wires at
       its pins) are checked only against that copy. The one flat check
       was on a pre-release GDS, and the README's 845-to-0 comparison reads
       as a flat result.
     - Medium
     - Sign-off variant ``gunnlod-flat`` (``signoff/gunnlod_flat.toml``)
       and ``make signoff-chip-flat`` (``flow/flat.mk``): the core's GDS
       is given under its own library date, so no passed core run covers
       it and the chip's DRC checks it inside; the target stops if the run
       still names the core a black box. ``make signoff`` runs it on
       release 1.1's and the ECO's chip beside the other steps. Its 8,192
       ``metal1_pin_Offgrid`` markers lie in the kit's SRAM layouts
       (pending row). The README says that 845 to 0 compares two
       black-box runs.
     - ``runs/chip_flat_drc.rst``: release 1.1's chip, 4,101 s, every
       layer's area inside the core's outline equal to the delivered GDS
       (36 of 36); the release 1.2 run for both chips
     - Closed for release 1.1; the ECO's chip in the release 1.2 run
   * - R7-02
     - Fill in timing rested on a scratch script, on release 1.0's
       placement, with two capacitance baselines that did not agree
       (302.7676 pF against 314.48 pF), and on the worst endpoint of each
       group only.
     - Medium
     - ``make checks-fill-timing`` (``scripts/fill_timing.tcl``): the
       router's extraction with and without the fill, slow setup and fast
       hold with the 5% derate, every endpoint within 0.2 ns of each
       group's worst; it fails on negative slack with the fill or on a
       database without fill. The baselines differ by extraction engine
       (router against OpenRCX, 3.55%), not by DEF against database. The
       README quotes the table and that the chip is timed on a core view
       with the fill while the core's sign-off leaves it out.
     - ``runs/fill_timing.rst``: release 1.1, +6.63% net capacitance,
       setup +0.0069 ns, hold +0.0090 ns, recovery -0.1115 ns,
       ``ring_clk`` -0.1244 ns, ``host_clk`` -0.0836 ns; the release 1.2
       run on both cores
     - Closed; the tool row on sign-off's extraction stays open
   * - R7-03
     - ``make checks-clock-tree`` printed an SRAM outside the 0.6 +/- 0.1 ns
       window and passed; the route stage reads the router's nominal
       extraction, release 1.1 stood 0.033 ns under the ceiling, and only
       the launching registers' mean was measured.
     - Medium
     - The check fails (exit 2) on an SRAM outside the window at
       sign-off's slow SPEF and gives the earliest and latest launching
       register beside the mean; the stops' exit status is recorded.
     - ``runs/sram_advance_check.rst``: release 1.1 passes (0.552 to
       0.667 ns over the mean, 0.424 to 0.706 ns over the earliest and
       latest register); a window narrowed to 0.05 ns and a doctored SPEF
       fail
     - Closed
   * - R7-04
     - The README's throughput row said "with margin" without its
       conditions, and no run stood at the envelope where the output link
       is full (slices of 3 hits).
     - Medium
     - The conditions are stated (link clocks 9.709 ns, 3% fast; slices of
       10 hits). ``make bench-rate-envelope``: slices of 3 hits offered at
       25.0 Mhits/s on 100 MHz link clocks, events counted at the output
       pins inside the window; ``make bench-rate-envelope-fault`` runs the
       same stream 3% fast and must lose hits.
     - ``runs/rate_envelope.rst``: 25.000 Mhits/s delivered of 25.000,
       0 of 1,800 lost; 3% fast, 24.809 and 52 lost
     - Closed
   * - R7-05
     - Records: the README placed the chip stops' failing runs in a record
       that holds none; it said the core's fill is checked by the core's
       DRC while that run reports density unchecked; the release record and
       the flow document counted 76 spare flip-flops, the README 78.
     - Low
     - The README says where each stop's bad-input run stands (review rows
       R5-01, R5-02) and which run checks which rule (core DRC: fill sizes
       and spacing; density variant: the kit's density rules; chip: the
       die). 78 spare flip-flops, counted from release 1.1's database.
     - DEF and database count of release 1.1's core
     - Closed
   * - R7-06
     - Core mutant 26 differs when ``scan_en`` is free, and ``scan_en`` is 1
       throughout shift; chip 90, core 26 and core 30 were called proved
       by argument without a proof.
     - Low
     - They are called argued, not shown. The undecided proofs were tried
       again with a longer bound and with a second engine (SymbiYosys,
       ``make mutant-proofs-sby``).
     - ``runs/verification.rst``
     - Open: undecided
   * - R7-07
     - ``tools/`` held a proof top and RTL mutant patches among the
       files that name the tools.
     - Low
     - Moved to ``tests/mutants``; ``tools/`` keeps the job fragments and
       the proof script.
     - ``make -n mutant-proofs``
     - Closed
   * - R7-08
     - The core alone misses TM1.c (TopMetal1 10.98% of the block against
       25%); a scratch run drew TopMetal1 fill of 20.8% of the block.
     - Low
     - Not drawn in release 1.2: the ECO's fill step redraws Metal1 to
       Metal5 where its routes go, and the core's stream script counts
       fill on those five layers only, so TopMetal1 fill needs its own
       stream step and a check of its coupling to the buses over the
       SRAMs. The row of the density variant stays, with the ECO's figure.
     - ``make signoff-eco-core-density`` in the release 1.2 run
     - Open
   * - R7-09
     - Release 1.2's ECO can change only metal: the chip's merge, seal
       ring and fill are rebuilt, and ``[frozen]`` compares databases.
     - Medium
     - ``make eco-base-layers`` compares every base layer of release
       1.1's and the ECO's GDS at both levels (R6-04).
     - ``runs/eco_base_layers.rst``; the release 1.2 run
     - Closed with R6-04
   * - R7-10
     - ``flow/chip/chip.mk`` fixes ``CHIP_VIEWS`` at the first parse and
       exports it. In a clean ``make signoff`` the core's hand-off views do
       not exist yet, so every step builds the chip on the chip's own
       estimate of the core (``build/chip/core``); a later ``make`` in the
       same build (``make handoff``) parses with the hand-off views present,
       takes ``build/core/views`` and routes the chip again. Release 1.1's
       signed-off chip (final.def sha256 255498ff...) is therefore not the
       chip that its hand-off of 14:29 UTC carried (9f097a07...), and the
       chip's layout was judged on hand-off views it was not routed with.
     - High
     - Release 1.2 hands off the signed-off chip: ``make handoff
       CHIP_VIEWS=build/chip/core`` keeps the layout that both releases'
       sign-off judged, and the hand-off check reports that the chip was
       routed on the estimate. The fix, one choice of the core's views for
       every step (the hand-off views once the core is routed), changes the
       chip's layout and waits for a release that signs off the chip again.
     - Release 1.2 run (``runs/release_1.2.rst``): chip final.def
       255498ff... at sign-off and after it
     - Open

Release 1.3
-----------

A read of release 1.2 (records to b3b996d) found that the chip was not
built on the core that it hands off, and left the ECO's open items and
some records to correct. R8-01 to R8-16 give each finding, its fix and the
run that covers it. The compact die's plan had a review of its own (R8-21
to R8-25).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R8-01
     - R7-10 at its cause: ``CHIP_VIEWS`` is chosen at the first parse, so
       a clean build routes the chip on the chip's placement-stage estimate
       of the core (no antenna data in its LEF, a ``core_clk`` minimum
       period of 8.119 ns against the hand-off view's 6.939 ns), while
       sign-off judges it on the hand-off views.
     - High
     - Every chip stage from synthesis to the layout merge, sign-off,
       flat timing and hand-off depend by content on the routed core's
       hand-off views (``build/core/views``); no parse-time choice and no
       ``CHIP_VIEWS`` option are left. The estimate lives only in
       ``build/chip_early`` (``make chip-early``, CI).
     - ``runs/chip_core_views.rst``: chip sign-off at c228444, SIGNOFF PASS
       (31 passed, setup +2.117 ns, hold +0.327 ns)
     - Closed
   * - R8-02
     - Commit 7743334 put the ECO core's views into the ECO chip's GDS
       stamp, so its hand-off check passed without saying that the chip
       was routed on release 1.1's core views.
     - Medium
     - The entry is taken out. The hand-off check names the abstract and
       Liberty that the chip was merged, routed and signed off on, and
       passes a Liberty that routing did not read only when the chip's
       sign-off judged the one handed off.
     - ``make handoff-eco``: PASS, stating routed on release 1.1's
       abstract (equal byte for byte) and signed off on the ECO core's
       Liberty; fails on release 1.2's estimate-routed manifest
     - Closed
   * - R8-03
     - ``make signoff`` wrote no hand-off set. Release 1.2's record said
       "exit 0, every step passed" of a run beside which a hand-started
       ``make handoff-views`` routed the chip again, and the hand-off
       afterwards exited 2.
     - Medium
     - ``make signoff`` writes and checks every hand-off set after the
       sign-off runs, and a hand-started ``make handoff`` stops while it
       runs. The release notes and the release 1.2 record state the facts.
     - ``make handoff-release`` and ``handoff-eco``: PASS, 23 views of 2
       levels each (``runs/chip_core_views.rst``)
     - Closed; the whole release run is open (R8-16)
   * - R8-04
     - Release 1.1's sign-off judged the estimate-routed chip (final.def
       ``255498ff...``), not the chip that its hand-off carried.
     - Medium
     - This checkout routes the chip on the hand-off views. Its final.def
       is ``9f097a07...``, the chip that release 1.1 handed off, and its
       GDS equals release 1.1's delivered ``949e33ae...`` apart from the
       stream dates. That chip is now signed off.
     - ``runs/chip_core_views.rst``
     - Closed
   * - R8-05
     - ``make eco-base-layers`` compared the ECO's GDS with the same run's
       rebuild of release 1.1, not with the delivered GDS.
     - Medium
     - ``eco/delivered_gds.sha256`` records the delivered core and chip
       GDS. The rule writes each rebuild again with the delivery's dates
       and stops unless its sha256 is the recorded one.
     - ``make eco-base-layers``: PASS; stops on a spoiled record
     - Closed
   * - R8-06
     - ``nets_rerouted`` 40 against the plan's 29: the router routed 8 clock
       nets anew on any reload and moved 3 neighbours, so "clock tree kept"
       was untrue. ``dont_touch`` changes nothing.
     - Medium
     - The ECO stage routes the 29 touched nets in a scratch session read
       from the patched DEF, with every other net held as special wires
       (rule nets at their spacing) and release 1.1's fill held, and
       splices their wiring back. The stage stops if any other net or a
       fill square changes.
     - ``runs/eco_reroute.rst``: ECO core sign-off at 7c78b78, SIGNOFF PASS
       (31 passed, ``nets_rerouted`` 29)
     - Closed
   * - R8-07
     - Sign-off holds nets with a non-default rule only to the LEF's
       spacing, so an ECO route beside a clock net could break the rule's
       spacing unseen (the first held-net attempt did: 220 nm from
       ``clknet_leaf_0_core_clk`` against 440 nm).
     - Medium
     - ``make eco-clock-rule`` measures every rerouted clock net and every
       new wire beside a rule net against the rule's width and spacing.
     - PASS on the ECO (0 rerouted clock nets, 145 shape pairs);
       ``eco-clock-rule-fault`` fails on a moved Metal5 wire. The width
       half has no bad input: a DEF rule wire takes the rule's width
     - Closed
   * - R8-08
     - The ECO chip's ``[frozen]`` row blamed the tool, while sign-off
       refuses a start equal to the final layout on purpose.
     - Low
     - The row is a plain miss with that cause. The ``cmp`` of the chip
       databases and the base-layer compare stand in.
     - ``signoff run signoff/gunnlod_eco.toml --only frozen``: open under
       the row
     - Open (pending row)
   * - R8-09
     - The ECO's fill redraw left every metal layer thinner (Metal5 42.92%
       to 41.55% of the block).
     - Low
     - The ECO keeps release 1.1's fill square for square (R8-06).
     - Density variant of the ECO core: Metal1 to Metal5 43.82, 38.56,
       39.88, 49.92, 50.15% against 43.82, 38.56, 39.88, 49.91, 50.14%
     - Closed
   * - R8-10
     - Equivalence with ``pileup_veto`` at 0 holds ``scan_en`` and
       ``test_mode`` at 0 only, unstated; chains 0 and 3 grow to 882
       flip-flops, so release 1.1's test patterns do not apply.
     - Medium
     - ``runs/eco_equivalence.rst`` states the condition and the compare
       points (2,426 and 38,099). The integration guide gives release
       1.2's chain table (``make eco-scan-table``).
     - Both proofs exit 0; the table's script fails on 9 chains and on an
       edited stitch report
     - Closed
   * - R8-11
     - ``runs/eco_bench.rst`` gave "326 of 295" and "299 of 274" for one
       run.
     - Low
     - They are two revisions of the pileup vectors; each count names its
       vectors.
     - ``make -f eco/src.mk eco-bench-fault``: 326 of 295
     - Closed
   * - R8-12
     - ``doc/images/core_eco.png`` equalled ``core_final.png`` byte for
       byte.
     - Low
     - ``scripts/eco_image.tcl`` marks the 29 touched nets and the 9 used
       spares.
     - ``make eco-docs``
     - Closed
   * - R8-13
     - No record said whether the worst setup and hold paths run through a
       clock net that the ECO rerouted.
     - Low
     - ``make eco-clock-paths`` traces the launch and capture clocks of the
       10 worst endpoints of each side in every mode and corner.
     - ``runs/eco_clock_paths.rst``: release 1.2, 160 of 180 through one
       (slacks moved 0.0075 ns at most); release 1.3, 0 of 180; fails
       without the net list
     - Closed
   * - R8-14
     - The README was 31 KB and opened with release 1.2's details.
     - Low
     - Release histories move to the release notes; the README keeps the
       design, the targets and the state.
     - README
     - Closed
   * - R8-15
     - Tool names and messages outside ``tools/``: the ECO's job file, the
       simulator's product name in ``eco/``, quoted messages in the run
       records; file openings that summarize.
     - Low
     - The job file and log excerpts move to ``tools/``; the others are
       reworded and their openings cut to a title. The locked bench patch
       still names the simulator and cannot change.
     - ``git grep`` of the four names outside ``tools/`` finds only the
       locked patch
     - Closed but for the locked patch
   * - R8-16
     - Independent levels of ``make signoff`` ran one after another, and
       the whole release run took 4 h 46 min.
     - Low
     - ``make signoff`` runs the mission, the ECO and the compact die in
       groups side by side, with the flat chip DRCs bounded by memory.
     - Whole release run
     - Open: not run as a whole

Compact die
~~~~~~~~~~~

The compact die's plan (the specification's Physical plan, Compact die,
and the chip document's Compact die section) was read by a reviewer with
only the requirements and the plan. Every budget that the rows below do not
name was recomputed and holds: the die and origin rule, the core's rows and
sites, the macro coordinates, the channels' and the spine's track counts,
the scatter path, the pad slots, the chip channel's diode rows, the pad
wires (shorter, so the skews shrink) and the supply ring's current.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R8-21
     - The guides are filled to 0.57 while the placement density is 0.55,
       so no guide can meet 0.55 (the links guide holds 92,747 um2 of
       cells in 162,714 um2, and 0.55 needs 168,631 um2). The placer then
       raises its own target.
     - Medium
     - Seen in the placement log: the guided passes ran at 0.56, 0.57 and
       0.58 (GPL warnings of a target too low for the free area). The
       plan states what the run used. An explicit guided density of 0.60,
       then 0.55 without guides, is the change for the next compact layout.
     - ``build/compact/core/logs/place.log`` of ``make compact-core-place``
     - Open: the signed-off layout keeps the raised density
   * - R8-22
     - Nothing in the plan showed that the chosen outline places and
       routes, with its band at 78% of the guided units' need against the
       mission's 62%.
     - Medium
     - The record gives five placements and the routed result: 41 gcell
       edges over the adjusted capacity at placement, 47 at the route
       stage, each 1 or 2 tracks over and none without a free track;
       detailed routing 0 violations, 0 antenna violations.
     - ``runs/compact.rst``: core and chip SIGNOFF PASS
     - Closed; the 47 edges over the adjusted capacity stay open (R8-26)
   * - R8-23
     - The compact die's 62.0% departs from the requirements' starting 56%
       without saying so.
     - Low
     - The plan derives it: at 56% the die would be at least 2,424 um, over
       the 2,352.7 um side of the area goal. The floorplan check holds the
       compact die to its own window.
     - ``make compact-check-floorplan``: 42 passed
     - Closed
   * - R8-24
     - The band's height was compared on two bases (424 um inside the
       halos against 531 um across the core), and the plan left out the
       87 um of band height and the 42 um from each corner beside the
       slice-buffer pair that the outline takes.
     - Low
     - The plan gives 444 against 531 um on one basis, and the corners.
     - Specification, Physical plan, Compact die
     - Closed
   * - R8-25
     - The block area read 2,532,988 um2 for 1591.68 x 1591.38 um.
     - Low
     - 2,532,968 um2; the block is the largest that the origin rule
       allows, so an ECO that needs area must find it inside the core.
     - Chip floorplan and integration, Compact die
     - Closed
   * - R8-26
     - The flow routes only with no overflow. The compact core reaches
       detailed routing with 47 gcell edges over the router's adjusted
       capacity (Metal2 at 35% of its tracks, Metal3 at 50%), each with
       free tracks, against the mission's 2. The route stage stops on
       setup alone.
     - Low
     - None yet: detailed routing closes with 0 violations, and sign-off's
       routing and DRC pass. A stop on edges over the adjusted capacity
       would need a bound that the mission's die also meets.
     - ``runs/compact.rst``
     - Open
