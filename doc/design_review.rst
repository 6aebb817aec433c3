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
R4-15). Each row gives the failing case, its severity, the fix or the reason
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
     - Open: chip 90, core 26 and core 30 undecided and still survivors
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
