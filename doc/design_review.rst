Design review
=============

Gunnlod-EVB, a time-slice event builder in IHP SG13G2, was reviewed before
design work and again at each change of plan and each release. Every finding
is one row below, with its failing case, its severity (High, Medium or Low),
the fix or the reason for none, the test or run that covers it and its
state. Rows are named by round: DR for the first review of the plan, R2 to
R12 for the later rounds, and BL for items held for the next base-layer
release. A row stays open until its test or run passes. You can find the
full case of each row up to round 9, with its figures and the runs behind
it, under the same name in the run record Review findings. Rounds 10 to 12
give their cases in the rows and in the run records they name.

Round 1: the plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - DR-01
     - Group tag ambiguous when a group head is vetoed or another channel
       leaves between two members
     - High
     - Veto stage first, coincidence over the sent stream, and the rule
       stated for the host
     - Bench run ``scanner``
     - Closed
   * - DR-02
     - Veto and coincidence lost across a slice boundary (fine 1,020 and 2
       compare 1,018 apart)
     - High
     - Times compare as {coarse, fine} and the windows carry across slices
     - Bench runs ``scanner``, ``capacity``
     - Closed
   * - DR-03
     - A slow link closes slices early, because an empty FIFO is normal at
       100 khits/s
     - High
     - Close on both watermarks, or ``lag_max`` after one has passed
     - Bench run ``links``
     - Closed
   * - DR-04
     - A busy ring position stalled the merge and lost hits uncounted
     - High
     - The merge never stalls, and every drop and overrun is counted
     - Bench runs ``links``, ``drops``, ``backpressure``
     - Closed
   * - DR-05
     - Ring base lost after reset, silence or a corrupt coarse time
     - High
     - The next hit loads the base when no slice is open, and a jump needs a
       confirming hit
     - Bench runs ``jumps``, ``idle``, ``reset``
     - Closed
   * - DR-06
     - Status torn at ``ring_load``
     - Medium
     - Status holding register with a toggle handshake
     - Bench run ``ring``, crossings check
     - Closed
   * - DR-07
     - Asynchronous clock groups leave every crossing untimed
     - High
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       on each crossing
     - Sign-off timing at both levels
     - Closed
   * - DR-08
     - Test capture untimed
     - Medium
     - Mode ``capture`` timed and hold-repaired
     - Sign-off slack in ``capture``
     - Closed
   * - DR-09
     - Floorplan did not fit with one column of banks beside the slice
       buffers
     - High
     - Banks in two columns of four across the north, slice buffers in the
       south band
     - Core placement and global route
     - Closed
   * - DR-10
     - SRAM hold at slow missed by 0.69 ns with repair at fast alone
     - High
     - Hold repaired at every corner, early SRAM clock branch
     - Sign-off hold at slow and fast
     - Closed (+0.074 ns)
   * - DR-11
     - A serial prefix sum made throughput depend on NBINS
     - High
     - Prefix sum of 4 bins a cycle
     - Bench run ``short_slices``
     - Closed

Round 2: the plan again
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R2-1
     - Sparse traffic dropped every second hit as an unconfirmed jump
     - High
     - The first far-ahead hit is held until the next one confirms it
     - Bench run ``jumps``
     - Closed
   * - R2-2
     - With both links quiet the last slice never closes, and later hits are
       dropped or mixed in
     - High
     - Idle timer ``idle_max`` closes, flushes and clears the base
     - Bench run ``idle``
     - Closed
   * - R2-3
     - Three-hit slices at 25 Mhits/s sustained 22.0 Mhits/s at 32 bins
     - High
     - Prefix sum as its own stage, max(hits + 8, NBINS/4) cycles a slice
     - Bench run ``short_slices``
     - Closed at NBINS 36
   * - R2-4
     - A Gray pointer bounded by the destination period can skew past a
       source period
     - High
     - Every Gray crossing bounded below the shorter period less the skew
     - Sign-off constrained and exceptions checks
     - Closed

Round 3: bench, constraints and records
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R3-01
     - Flat timing misses by 0.499 ns (func, slow) where each level passes,
       since the levels' budgets add up
     - High
     - One bound a path for both levels (scan entries 40 ns, reset assertion
       8.51 ns)
     - ``make checks-flat-timing``
     - Closed (+1.345 ns)
   * - R3-02
     - Scatter latency judged only by the chip's own monitor, which missed
       writes 2 cycles late
     - Medium
     - Testbench assertion at the bank SRAM pins, 4 core cycles
     - ``make bench-scatter``, ``make bench-scatter-fault``
     - Closed (60 of 60 runs)
   * - R3-03
     - No run in test mode, so chip mutant 13 (link 1 reset bypass) survived
     - Medium
     - The ``reset`` run pulses ``rst_n`` in test mode
     - Bench run ``reset``
     - Closed (mutant 13 caught)
   * - R3-04
     - Core mutant 99 (output FIFO ``write_ready`` stuck at 1) survived
     - Low
     - No run, because the write cannot occur (proved equivalent)
     - ``make mutant-proofs MUTANT_PROOFS=core99_core``
     - Closed, still a survivor
   * - R3-05
     - Chip mutant 107 and core mutant 107 survived
     - Low
     - Core 107 caught by ``drops``, no run could state chip 107's outcome
     - Bench run ``drops``
     - Open: chip 107 survives the twelve runs (R5-31, R5-35)
   * - R3-06
     - No run cleared the status in the cycle a bank write lands
     - Low
     - The ``ring`` run clears inside 14 back-to-back writes
     - Bench run ``ring``
     - Closed
   * - R3-07
     - No committed run fills the sort's close queue, and the model has no
       bound on it
     - Medium
     - None committed, since the model lacked the RTL's queue depths
     - None
     - Open: branch uncovered here (R5-33)
   * - R3-08
     - The lag timer never reaches 65,535 with a close pending
     - Low
     - None, no run reached the branch
     - None
     - Open: branch uncovered here (R5-32)
   * - R3-09
     - Five survivors were read as equivalent without proof
     - Low
     - Each mutant proved against the RTL by the equivalence tool
     - ``make mutant-proofs``
     - Open: chip 90, core 26 and core 30 undecided
   * - R3-09a
     - The ``leaving_valid`` term of ``header_go`` serves no function
     - Low
     - Kept, because the RTL is frozen
     - ``make mutant-proofs MUTANT_PROOFS=core92``
     - Closed, listed
   * - R3-09b
     - The output FIFO's ``write_ready`` register serves no function
     - Low
     - Kept, because the RTL is frozen
     - ``make mutant-proofs MUTANT_PROOFS=core99_core``
     - Closed, listed
   * - R3-10
     - ``sustained_mhits`` was a ratio of counts and read 25.0 on a slow
       drain
     - Medium
     - Rate measured at the output pins over the steady window, fail below
       99.8%
     - Bench runs ``workload``, ``short_slices``
     - Closed
   * - R3-11
     - Every run used NBINS 36 where 16 to 48 is allowed
     - Low
     - Runs at NBINS 16, 32, 36 and 48
     - ``make bench-nbins``
     - Closed (8 of 8 runs)
   * - R3-12
     - A reset of one domain was released at one point per port only
     - Medium
     - Release sweeps in the ``domain_resets`` run
     - Bench run ``domain_resets``
     - Closed
   * - R3-13
     - The 400 ns ``rst_n`` minimum was stated, not derived, and the
       test-mode pulse was short
     - Medium
     - Specification derives 13 ns in use and 35 ns in test mode, pulse 40
       ns
     - Bench runs ``reset``, ``domain_resets``
     - Closed
   * - R3-14
     - The scan flush does not show that capture takes each flop's
       functional input
     - Medium
     - One pattern captured and compared with the RTL's next state
     - ``make scan-capture``
     - Closed (6,713 bits)

Round 4: outline and NBINS
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R4-01
     - Outline not fixed at RTL freeze, so the core side followed each
       netlist
     - Medium
     - ``CORE_SIDE`` 1660.32 um in the flow's common settings
     - ``make core-floorplan``, chip floorplan
     - Closed (3e38290)
   * - R4-02
     - Core input diodes fell to the north channel, 26,808 um of detour on
       24 inputs
     - Medium
     - Each diode goes past the core edge nearest its pin
     - ``make chip-gds``, ``make checks-flat-timing``
     - Closed (+1.920 ns)
   * - R4-03
     - NBINS 36 costs 2,285 cells over the estimate and 98,800 um2 of die
     - Low
     - None, NBINS stays 36 on the logic-cell basis
     - Core synthesis cell count
     - Closed, basis stated
   * - R4-04
     - The die steps from 2470 to 2480 um only for the 40 um channel
     - Low
     - None, the die is locked at 2480 um
     - Chip sign-off goals
     - Closed, kept
   * - R4-05
     - No sign-off run had judged the outline goals
     - Low
     - Whole sign-off with the outline goals in the limits
     - ``make signoff`` (release 1.0)
     - Closed
   * - R4-11
     - Link skew at full rate drops hits busy against the specification's
       promise
     - High
     - Cycle-exact model, tolerated skew at NBINS 36 stated
     - Bench run ``drops``
     - Closed
   * - R4-12
     - Above NBINS 36 the prefix sum outlasts short slices
     - Low
     - Cost and conditions stated, figures checked by the sweep
     - ``make bench-sweeps``, ``make bench-sweeps-fault``
     - Closed (RTL, outside CI)
   * - R4-13
     - Record order inside a slice depends on NBINS, which no document gave
     - Medium
     - NBINS 36, the bin edges and the order rule stated
     - Every bench run
     - Closed
   * - R4-14
     - The model defaulted to NBINS 32 against the RTL's 36
     - Low
     - The model reads NBINS from the RTL
     - Model command on the 12 stimulus files
     - Closed (12 of 12)
   * - R4-15
     - NBINS 36 is 7.7% above the cell estimate when every cell counts
     - Low
     - None, NBINS stays 36
     - Core synthesis cell count
     - Closed, basis stated

Round 5: release 1.0 and the guided core
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R5-01
     - The chip's fill over the core was checked by no DRC
     - High
     - The core fills its own metal, and the chip's fill stays 0.6 um
       outside it
     - ``make signoff-core-density``, chip DRC
     - Open: AFil.g, TM1.c and TM2.c miss on the block alone (pending row)
   * - R5-02
     - The GDS merge kept the chip's copy of a shared cell unseen
     - Medium
     - The merge compares every shared cell and stops on a difference
     - ``make chip-gds`` and its spoiled-via run
     - Closed
   * - R5-03
     - 845 chip DRC markers inside the core were never judged
     - Medium
     - None in the layout, each class legal as drawn
     - Record *Chip DRC inside the core's outline*
     - Closed for release 1.1 (0 inside)
   * - R5-04
     - The core's views and flat timing left out its metal fill
     - Medium
     - Fill drawn before the final database, router's extraction reads it
     - Router extraction with and without fill
     - Open: sign-off's extraction does not read fill
   * - R5-11
     - SRAM clocks outside their window, and the stage went on
     - Medium
     - One branch a SRAM channel, stage stops outside the window
     - ``make core-backend``, ``make checks-clock-tree``
     - Closed for the window, skew 0.216 ns over the 0.15 ns aim
   * - R5-12
     - An SRAM clock buffer was placed inside a macro
     - Low
     - Buffer beyond the halo facing its pin, stop on a cell over a macro
     - ``make core-backend``
     - Closed
   * - R5-21
     - Release 1.0 carries no spare cells
     - Medium
     - 38 spare clusters, 532 spares
     - ``make core-backend``, core sign-off
     - Closed
   * - R5-31
     - Chip mutant 107 survived
     - Low
     - Model corrected, ``close_phase`` run
     - Sign-off function checks
     - Closed, caught
   * - R5-32
     - ``gl_merge.v:495`` never reached
     - Low
     - ``lag_hold`` run
     - Sign-off function checks
     - Closed, covered
   * - R5-33
     - ``gl_merge.v:536`` reached only in a scratch run, with the model
       unbounded
     - Medium
     - Queues bounded in the model and the specification, ``close_hold`` run
     - Sign-off function checks
     - Closed
   * - R5-34
     - Proofs of chip 90, core 26 and core 30 end undecided
     - Low
     - Smaller tops, and every miss listed
     - ``make mutant-proofs``
     - Open: three proofs undecided, survivors argued
   * - R5-35
     - The bench holds twelve runs and all are taken
     - Low
     - Three more runs as an extra bench
     - Sign-off function checks
     - Open: the three runs count outside a release only
   * - R5-41
     - The throughput figure met its bar only by rounding
     - Medium
     - ``rate`` run at 3% fast, figure only when no hit is lost
     - ``make bench-rate``, ``make bench-rate-fault``
     - Closed (25.746 Mhits/s)
   * - R5-51
     - The integration guide's reset and scan bounds disagreed with the
       constraints
     - Medium
     - The guide quotes the constraints and the views' mode
     - Record *Integration bound runs*, ``make checks-flat-timing``
     - Closed
   * - R5-52
     - IR feed points typed by hand and never compared with the layout
     - Medium
     - Feed points checked against the pad straps
     - ``make checks-feed-points`` and its moved-point run
     - Closed
   * - R5-61
     - The guided core's ``rst_n`` trunk takes margin from the reset
       synchronisers
     - Medium
     - ``rst_n`` split at its pin, synchronisers guided
     - ``make checks-flat-timing``
     - Closed (release 1.1 run)
   * - R5-62
     - The bus B station stood on the sort's side of the spine, 10 gcell
       edges over
     - Low
     - Station guide at the spine's foot
     - ``make core-place``, ``make checks-bus-plan``
     - Open: 2 placement edges over at B5, each with free tracks
   * - R5-63
     - The control ring spread over the core without a guide
     - Low
     - Ring guide in the south-west
     - ``make core-place``, ``make checks-flat-timing``
     - Closed
   * - R5-64
     - Documents gave release 1.0 figures, and no whole sign-off ran on the
       guided core
     - Medium
     - Whole sign-off, documents restated from it
     - ``make signoff``
     - Closed (release 1.1 run)
   * - R5-65
     - Routed SRAM clock advance outside the window after a passing sign-off
     - Medium
     - The route stage measures each SRAM and stops outside
     - Route stage, ``make checks-clock-tree``
     - Closed

Round 6: the release 1.2 change
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R6-01
     - The ECO moved the veto register's own hold path, so a veto outlived
       its load
     - High
     - Hold path kept on the raw bit, a spare NOR feeds the other loads
     - ``make eco-bench``, ``make eco-equivalence``
     - Closed
   * - R6-02
     - The new 1.4 mm crossing rests on a stability no check showed
     - Medium
     - Exception given with its reason, shadow assertion in the patched
       bench
     - ``make -f eco/src.mk eco-bench``, ``eco-shadow-fault``
     - Closed
   * - R6-03
     - The goal of 24 rerouted nets counted a run without repeaters
     - Medium
     - The goal takes the plan's list of touched nets
     - ECO core sign-off goals
     - Closed in release 1.3 (R8-06)
   * - R6-04
     - Nothing compared the masks of release 1.1 and the ECO
     - Medium
     - Every base layer compared at both levels
     - ``make eco-base-layers`` and its fault run
     - Closed
   * - R6-05
     - The ECO stage's record did not time the paths that the plan names
     - Medium
     - Worst paths of every new pin reported, stop on electrical violations
     - ECO stage report, ECO core sign-off
     - Closed
   * - R6-06
     - The configuration cannot be read back, so a refused load goes unseen
     - Medium
     - Documents say "is 0" and give the host's way to know a load is in
       force
     - ``pileup`` run, ``F 12`` and its fault
     - Closed in the documents and bench, status bit left for an RTL release
   * - R6-07
     - No run held the core alone in reset with the bit at 1
     - Low
     - Two core-alone resets in the ``pileup`` run
     - ``pileup`` run
     - Closed
   * - R6-08
     - With the bit at 1 the pile-up count is lost in ``vetoed_cnt``
     - Low
     - Stated, pile-up counter left to a base-layer release
     - Document review
     - Closed
   * - R6-09
     - No longest read interval for ``vetoed_cnt``
     - Low
     - 2.62 ms stated
     - Document review
     - Closed
   * - R6-10
     - A load applies to the last 8 hits, and the host had no way to switch
       at a known slice
     - Low
     - The interface gives the four steps
     - Document review, ``pileup`` run
     - Closed
   * - R6-11
     - The chain choice ignored length, so chains 0 and 3 grew to 882
     - Low
     - Shortest chain preferred, each release's lengths given
     - ECO stage report, scan flush
     - Closed
   * - R6-12
     - The ECO's fill redraw was not measured
     - Low
     - Fill and density reported a layer
     - ECO core density variant
     - Closed
   * - R6-13
     - The crossing entry names a spare that the stage picks by query
     - Low
     - Kept, a different pick fails the crossings check
     - ECO core crossings check
     - Kept
   * - R6-14
     - No step checked the ECO's function before sign-off
     - Medium
     - Bench, equivalence and stage faults are steps of ``make signoff``
     - ``make signoff``, ``make eco-stage-faults``
     - Closed

Round 7: release 1.1 as taped out
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R7-01
     - The chip's DRC saw the core only as a partial copy
     - Medium
     - Flat sign-off variant of the chip
     - ``make signoff-chip-flat``, record *Flat chip DRC of release 1.1*
     - Closed for release 1.1, the ECO's chip in the release 1.2 run
   * - R7-02
     - Fill in timing rested on a scratch script and two disagreeing
       baselines
     - Medium
     - Every endpoint within 0.2 ns of the worst timed with and without fill
     - ``make checks-fill-timing``
     - Closed, tool row on sign-off's extraction open (R5-04)
   * - R7-03
     - ``make checks-clock-tree`` passed with an SRAM outside the window
     - Medium
     - The check fails outside the window at the slow SPEF
     - Record *SRAM clock advance: check and stops*
     - Closed
   * - R7-04
     - "With margin" had no conditions, and no run stood at a full output
       link
     - Medium
     - Conditions stated, envelope run added
     - ``make bench-rate-envelope``, ``make bench-rate-envelope-fault``
     - Closed
   * - R7-05
     - Records disagreed on the stops' failing runs, the fill check and the
       spare count
     - Low
     - README corrected, 78 spare flip-flops
     - Release 1.1 core database
     - Closed
   * - R7-06
     - Three survivors were called proved by argument
     - Low
     - Called argued, tried again with a second engine
     - Record *Verification runs*
     - Open: proofs undecided
   * - R7-07
     - ``tools/`` held a proof top and mutant patches
     - Low
     - Moved to ``tests/mutants``
     - ``make -n mutant-proofs``
     - Closed
   * - R7-08
     - The core alone misses TM1.c (TopMetal1 10.98% against 25%)
     - Low
     - Not drawn in release 1.2
     - ``make signoff-eco-core-density``
     - Open: no TopMetal1 fill in the core
   * - R7-09
     - The ECO's base layers were unchecked, since the chip GDS is rebuilt
     - Medium
     - Base layers compared (R6-04)
     - ``make eco-base-layers``
     - Closed with R6-04
   * - R7-10
     - The chip's views were fixed at the first parse, so the chip handed
       off was not the one signed off
     - High
     - Release 1.2 hands off the signed-off chip
     - Release 1.2 run
     - Open: one choice of views for every step (R8-01)
   * - BL-01
     - The core's fill has no decap cells, on an unrecorded claim that they
       break M1.b
     - Low
     - Decap cells in the fill stage
     - ``scripts/decap_rows.py`` and the kit's DRC
     - Open: next base-layer release
   * - BL-02
     - The ring and station guides are released after global placement and
       their cells drift out
     - Low
     - Groups bounded through the incremental pass
     - ``scripts/guide_drift.py`` on release 1.1
     - Open: next base-layer release
   * - BL-03
     - Activ density of the core alone is 32.69% against 35% (AFil.g)
     - Low
     - Activ fill in the SRAM halos and the block margin
     - ``make signoff-core-density``, ``scripts/activ_room.py``
     - Open: next base-layer release, pending row

Round 8: release 1.2
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R8-01
     - A clean build routed the chip on the estimate of the core (R7-10 at
       its cause)
     - High
     - Every chip stage depends on the routed core's hand-off views
     - Record *Chip on the core's hand-off views*
     - Closed
   * - R8-02
     - The ECO chip's GDS stamp named the ECO core's views
     - Medium
     - Entry removed, the check names the views used
     - ``make handoff-eco``
     - Closed
   * - R8-03
     - ``make signoff`` wrote no hand-off set
     - Medium
     - ``make signoff`` writes and checks every set
     - ``make handoff-release``, ``make handoff-eco``
     - Closed, whole run under R8-16
   * - R8-04
     - Release 1.1's sign-off judged the estimate-routed chip
     - Medium
     - The chip handed off is routed and signed off
     - Record *Chip on the core's hand-off views*
     - Closed
   * - R8-05
     - The base-layer compare used a rebuild, not the delivered GDS
     - Medium
     - Delivered sha256 recorded and checked
     - ``make eco-base-layers``
     - Closed
   * - R8-06
     - 40 nets rerouted against the plan's 29
     - Medium
     - Only the 29 touched nets routed, every other wire held
     - ECO core sign-off
     - Closed
   * - R8-07
     - ECO routes beside rule nets were held only to the LEF's spacing
     - Medium
     - Rule width and spacing measured
     - ``make eco-clock-rule``, ``make eco-clock-rule-fault``
     - Closed
   * - R8-08
     - The ECO chip's ``[frozen]`` row blamed the tool
     - Low
     - A plain miss, database compare and base layers stand in
     - ECO chip sign-off, ``--only frozen``
     - Open: pending row
   * - R8-09
     - The ECO's fill redraw thinned every metal layer
     - Low
     - Release 1.1's fill kept square for square
     - ECO core density variant
     - Closed
   * - R8-10
     - Equivalence conditions unstated, and chain lengths changed
     - Medium
     - Conditions stated, chain table of release 1.2
     - Both proofs, ``make eco-scan-table``
     - Closed
   * - R8-11
     - Two vector counts for one run
     - Low
     - Each count names its vectors
     - ``make -f eco/src.mk eco-bench-fault``
     - Closed
   * - R8-12
     - The ECO's picture equalled the release picture
     - Low
     - The picture marks the touched nets and spares
     - ``make eco-docs``
     - Closed
   * - R8-13
     - No record of worst paths through rerouted clock nets
     - Low
     - Clocks of the 10 worst endpoints traced
     - ``make eco-clock-paths``
     - Closed
   * - R8-14
     - The README was 31 KB and opened with release 1.2
     - Low
     - Histories moved to the release notes
     - README
     - Closed
   * - R8-15
     - Tool names and messages outside ``tools/``
     - Low
     - Moved to ``tools/`` or reworded
     - ``git grep`` outside ``tools/``
     - Closed but for the locked patch
   * - R8-16
     - ``make signoff`` ran independent levels in series (4 h 46 min)
     - Low
     - Groups side by side, heavy steps bounded by a memory budget
     - Release 1.3 run at 19479e1: 14,992 s for all three designs
     - Closed

Round 8: the compact die's plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R8-21
     - Guides filled to 0.57 against a placement density of 0.55
     - Medium
     - The plan states the density used, settings for the next layout
     - Placement log of ``make compact-core-place``
     - Open: the signed-off layout keeps the raised density
   * - R8-22
     - Nothing showed that the outline places and routes
     - Medium
     - Five placements and the routed result recorded
     - Record *Compact die runs*
     - Closed, 47 edges open under R8-26
   * - R8-23
     - The 62.0% utilisation departs from 56% unstated
     - Low
     - The plan derives it
     - ``make compact-check-floorplan``
     - Closed
   * - R8-24
     - The band height was compared on two bases
     - Low
     - One basis, 444 against 531 um
     - Specification, Compact die
     - Closed
   * - R8-25
     - The block area was misstated
     - Low
     - 2,532,968 um2
     - Chip floorplan and integration, Compact die
     - Closed
   * - R8-26
     - The compact core routes with 47 gcell edges over the adjusted
       capacity, and the stage stops on setup alone
     - Low
     - The route stage stops on the router's own overflow, which is 0;
       the 47 edges, each with free tracks, are printed beside it (R9-08)
     - Release 1.3 run, record *Compact die runs*
     - Closed

Round 9: release 1.3
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R9-01
     - ``make compact-bench`` failed, because its rule passed ``--sim
       four-state`` to the patched bench script, which takes only the
       simulator's own name or ``verilator``
     - Medium
     - Fixed at the rule
     - Release 1.3 run (``runs/release_1.3.rst``): ``compact-bench`` ``BENCH RUNS PASS`` on three netlists
     - Closed
   * - R9-02
     - ``make compact-docs`` failed (``congestion_map: no placed cell of the
       given LEF views``), because its rule gave the script only the two
       SRAM LEFs
     - Medium
     - Fixed at the rule
     - Release 1.3 run: ``compact-docs`` wrote both congestion maps and the pad list
     - Closed
   * - R9-03
     - ``make signoff`` exceeded the machine's 47 GB with two flat DRCs
       beside whole sign-offs, and 8 processes were killed
     - Medium
     - Each heavy step books its measured peak from a memory budget, and
       flat DRCs wait for room
     - Release 1.3 run: 14,992 s, every step passed, heavy steps within 40 GB, highest step peak 20.6 GB
     - Closed
   * - R9-04
     - Records that no run of this release supported (older excerpts, pass
       counts that disagree, density figures, figures of the estimate-routed
       chip)
     - Medium
     - Excerpts and figures from the release 1.3 run
     - Release 1.3 run, ``make release-records`` (``runs/signoff_*.txt``)
     - Closed
   * - R9-05
     - Excerpts lacked the 10 worst setup and hold endpoints of each mode
       and corner, and the full GDS sha256
     - Low
     - Excerpts give both
     - Release 1.3 run, ``make release-records``; the excerpt script stops on a missing or unparsed section
     - Closed
   * - R9-06
     - Absolute paths of the build machine in committed files
     - Low
     - Paths relative to the checkout, or a setting
     - Release 1.3 run records, none with a machine path
     - Closed
   * - R9-07
     - The release record and the README named a wrapper command that is not
       committed
     - Low
     - Only committed commands named
     - Release 1.3 run, ``make signoff`` with the committed defaults
     - Closed
   * - R9-08
     - The route stage stopped on setup alone
     - Low
     - Stop on the router's own overflow count, with the edges over the
       adjusted capacity printed beside it
     - Release 1.3 run: ``route: overflow 0 gcell edges, 2 gcell edges over the adjusted capacity`` (mission), ``overflow 0``, 47 (compact)
     - Closed
   * - R9-09
     - The chip's views could be moved by a command-line variable, and the
       placement database was exported to every chip recipe
     - Medium
     - Views fixed by the rules, no exported database
     - Release 1.3 run, ``make signoff``; ``make chip-early`` in CI
     - Closed
   * - R9-10
     - The compact die had no density run of the core alone
     - Low
     - Density variant of the compact core
     - Release 1.3 run, ``signoff-compact-core-density``: open on M2.j (34.90%) and TM2.c (0.00%), pending rows
     - Closed
   * - R9-11
     - The pending row ``bench_scatter:assertion`` blamed the tool
     - Low
     - Row dropped, since the assertion runs in ``make bench-scatter``
       within ``make signoff``
     - Release 1.3 run, ``bench-scatter``: ``BENCH RUNS PASS`` on the RTL and four netlists
     - Closed
   * - R9-12
     - Router-only options in the layout scripts, tool command lines outside
       ``tools/`` and other content inside it
     - Low
     - Router-only options and tool command lines moved into ``tools/``,
       other content out of it
     - Release 1.3 run; ``make -n`` of every stage unchanged, outputs equal byte for byte
     - Closed
   * - R9-13
     - Comment style (labels, long blocks, file headers) and the ECO stage's
       procs
     - Low
     - Comments cut to labels and short notes, procs kept for repeated work
     - Release 1.3 run, layouts equal byte for byte to the earlier builds
     - Closed
   * - R9-14
     - The design review was too long, the documents rarely addressed the
       reader, and the README's Open list could not be followed
     - Low
     - Review as a short table with the full cases in a record, documents
       written to the reader
     - README and documents at the release 1.3 records
     - Closed

Round 10: the compact die's revision B clocking plan
----------------------------------------------------

The plan of revision B (Clocking plan, compact die revision B) was reviewed before its
RTL was written, against release 1.2's patched RTL and the compact core's
own sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R10-01
     - The window and history gates were split by entry, but each entry is
       spread over the whole window area and the gates share one enable, so
       the split only made 221 shift paths between gated subtrees
     - Medium
     - One history gate, and two window gates cut by bit slice. The stitch
       orders flip-flops by domain and column, not by gate, and on the laid-out
       core 2,758 scan steps still cross from one gate's subtree to another's
       in the ten units with several gates (281 in ``u_coinc``, 77 of them
       between its two window gates). Each has hold slack, at least +0.090 ns
       at the fast corner in shift mode (``u_hist``, 436 steps)
     - ``make compact-shift-crossings`` (run record Shift paths across clock
       gate subtrees), ``make revb-equivalence``, ``make revb-bench-compare``
     - Closed
   * - R10-02
     - The power estimate used the mission core's figures and the bench's
       stream window; the compact core's per-instance table and sign-off's
       whole workload give other figures (gated flip-flops 1.13 to 1.42 uW,
       duty 11.5%)
     - Low
     - Estimate rebased on the compact core's per-instance power: 8.7 to
       9.5 mW saved against 8.24 mW needed, with no credit for the clock
       buffers
     - Revision B's whole sign-offs: core 14.579 mW, chip 48.461 mW
       (``runs/revb_layout.rst``)
     - Closed
   * - R10-03
     - Gating ``port_din`` moves the launch clock of the core's worst hold
       path (``port_din[35]`` to the slice buffer's ``A_DIN[35]``, +0.050 ns
       at the fast corner)
     - Low
     - ``port_din`` stays ungated
     - ``make revb-gated-flops`` (no gate on ``port_din``)
     - Closed
   * - R10-04
     - ``capture_hit`` and ``write_data`` load every cycle, so a closed gate
       in scan capture would keep another value than release 1.2
     - Low
     - Both stay ungated, and every other enable is the OR of its group's
       own load conditions
     - ``make revb-equivalence`` with ``test_mode`` at 1 (job
       ``revb_test_mode``), and scan flush and capture on revision B's core
       and chip (``compact-scan-flush``, ``compact-scan-flush-chip``,
       ``compact-scan-capture``)
     - Open until the release 1.4 run
   * - R10-05
     - The planned bench assertions for those two groups cannot run in
       sign-off's bench, and the plan's check skipped three sign-off runs
     - Low
     - Assertions dropped with the two groups. All 16 bench runs compare the
       output streams of release 1.2 and revision B
     - ``make revb-bench-compare``, in both simulators
     - Closed
   * - R10-06
     - 32 new gates sit in modules without a ``scan_en`` port, and the plan
       named no port change, source folder or proof target
     - Low
     - Delivery section with the port and wiring changes, the patch series
       in ``revb/patches`` and its make targets
     - ``make revb-src``, ``make revb-equivalence``
     - Closed

Round 11: release 1.4 before its run
------------------------------------

Revision B as it stood at ce42020 was read again before its release run, by
a reviewer who had no part in the work. Rows that the release 1.4 run covers
stay open until it has passed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R11-01
     - Revision B's test mode was never checked. Every proof held
       ``scan_en`` and ``test_mode`` at 0, scan flush, capture and the X check
       had not run on revision B, and R10-04 was closed by a proof with
       ``test_mode`` at 0
     - Medium
     - A proof with ``test_mode`` at 1 and ``scan_en`` at 0 against release
       1.2's RTL (decided equal, 2,426 compare points), and the compact group
       of ``make signoff`` flushes the chains of revision B's core and chip,
       compares a capture through the pads and runs the X check. R10-04 is
       open again until both pass. Scan shift (``scan_en`` at 1) has no proof
     - ``make revb-equivalence``; ``compact-scan-flush``,
       ``compact-scan-flush-chip``, ``compact-scan-capture``,
       ``compact-xcheck``
     - Open until the release 1.4 run
   * - R11-02
     - Sign-off's RTL check leaves ``u_hist.running[8]`` undecided. The bit
       sets only after 256 hits in one slice's prefix, and the layout record
       named 64 random runs that no committed log shows
     - Medium
     - The record now says what ran: sign-off's report gives 64 random runs
       of 20,000 cycles in its random item and 20,000 random cycles in its
       note, and keeps no log of them. The bench comparison counts the bit in
       both designs and fails if the ``drops`` run never sets it (``drops``
       1 rise and 4 cycles, ``capacity`` 2 and 9, equal in both designs and
       both simulators). Each of the six units with new gates is proved
       register for register against release 1.2's unit (seven jobs, all
       decided equal). Sign-off's own point on the laid-out core stays
       undecided
     - ``make revb-bench-compare``, ``make revb-equivalence-units``
     - Closed
   * - R11-03
     - Sign-off's power figure averages the whole workload run, where the
       hit-rate gates pass 11.5% of edges, about half the rated duty
     - Medium
     - ``make compact-power-steady`` runs sign-off's power check between the
       first and last slice header at the output pins (2,613.3 to 95,073.3
       ns, duty 18.2%). On the sharpened tree revision B's core draws
       18.003 mW there, under its 19.2 mW goal, and its chip 63.667 mW, over
       the chip's 53.1 mW because of the pads (45.665 mW on the first
       layout). The goals stay on sign-off's figure (run record Power of
       revision B at the rated duty). The window did not hold the rated
       duty (R12-01)
     - ``make compact-power-steady``, now ``make compact-power-rated``
     - Open until the release 1.4 run
   * - R11-04
     - The slew below the new gates was never measured, and the tree report
       checked only the library's limits. The ``u_merge_gate`` subtree
       reached 0.169 ns at slow against the plan's 150 ps
     - Medium
     - ``make checks-clock-slew`` reads every clock pin in each corner and
       mode with sign-off's wires and fails over 0.150 ns, and the compact
       core's tree stage sharpens every clock net over 0.135 ns
       (``CTS_CLOCK_SLEW``). Worst 0.148 ns at slow (run record Clock slew of
       revision B)
     - ``compact-clock-slew`` after the compact core's sign-off
     - Open until the release 1.4 run
   * - R11-05
     - R10-01's fix keeps shift paths within one gate's subtree only in
       ``u_coinc``, and sign-off lists a shift path between subtrees in
       ``u_hist`` (+0.069 ns)
     - Low
     - ``make compact-shift-crossings`` lists every scan step between gate
       subtrees with its hold slack at fast in shift mode. 2,758 cross in ten
       units, none below +0.090 ns on the sharpened tree, and the fix did not
       hold even in ``u_coinc`` (R10-01)
     - Run record Shift paths across clock gate subtrees
     - Closed
   * - R11-06
     - The release 1.3 run shared its machine with an unbooked flat DRC and
       booked runs of revision B, so its wall time and waits do not describe
       ``make signoff`` alone
     - Medium
     - Each step's log line carries the machine's memory in use at the
       step's peak and its highest during the step, and the step table lists
       every step over its booking. Release 1.4 runs alone on the machine
     - Release 1.4 run
     - Open until the release 1.4 run
   * - R11-07
     - Revision B's layout came from an uncommitted tree, and the excerpt
       script took the commit from its caller
     - Low
     - ``make signoff`` records its checkout's commit and changes at its
       start, and ``make release-records`` stops on a missing record, a
       changed checkout or another ``RECORD_COMMIT`` (seen to stop on
       19479e1 against e08b3cb)
     - ``make release-records``
     - Closed
   * - R11-08
     - The compact core's density variant kept M2.j pending at 34.90% with no
       attempt
     - Low
     - Revision B's new layout reads 36.7% Metal2 over the block with the
       mission core's fill settings, and the pending row is gone. The
       density variant of a trial run at dafb6fe is open on TM2.c alone
     - ``signoff-compact-core-density``
     - Open until the release 1.4 run
   * - R11-09
     - The route hook set the count to 0 on a GRT-9010 line after an
       earlier count
     - Low
     - The hook keeps the highest count it reads, and GRT-9010 gives 0 only
       before any count. Six sample logs, two of which fail the old hook.
       The fix read a count of the first routes as the result (R12-05)
     - CI check ``route_hook``, taken out by R12-05
     - Replaced by R12-05
   * - R11-10
     - A missing ``flow/compact.mk`` dropped the compact group from
       ``make signoff`` without a word
     - Low
     - Included with ``include``, so make stops on a missing file
     - ``make`` in a clone without the file stops
     - Closed
   * - R11-11
     - Excerpts listed setup rows under a hold heading, one record ran two
       paragraphs together, revision B's pictures were not committed, and
       several documents strung facts with semicolons and "X, so Y"
     - Low
     - Every committed excerpt list was read again (144 lists, each ten rows
       of its own type), and the excerpt script now picks rows by path type
       and fails on a short list. The record's paragraphs are split, the
       compact die's pictures come from revision B, and eight documents are
       reworded
     - ``make release-records``, ``compact-docs``
     - Closed
   * - R11-12
     - Revision B's chip keeps a mutant survivor that the mission's chip
       draw did not have: ``u_core.u_sort.entry_flush`` never reset
     - Low
     - Every read of a flag waits for an entry written after reset, and the
       one read of an empty queue's flag is used only with ``desc_valid``.
       The proof of the sort and slice buffer with ``scan_en`` at 0 ends
       undecided (exit 2 after 1,188 s), and a planted fault of the same
       kind is found in 3 s (run record Verification)
     - ``make mutant-proofs`` (``revb_chip32_chain``)
     - Open

Round 12: release 1.4's corrections
-----------------------------------

The repository at d52f480 was read by reviewers who had no part in the
work, before the release 1.4 run. Rows that the run covers stay open until
it has passed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - State
   * - R12-01
     - The rated duty was not measured at the rated rate. The window from
       the first to the last slice header holds the slices that the lag and
       idle timers close after the input stops, so its duty was 18.2%
       against the 21.3% that 25 Mhits/s gives at 117.5 MHz. The two
       measured points put revision B's core near 19.5 mW at 21.3%
     - Medium
     - ``make compact-power-rated`` averages sign-off's power check over the
       bench's settled window (6,808.3 to 78,418.3 ns, duty 21.3%), under
       its own names. On the dafb6fe layout revision B's core draws 19.507
       mW there, 0.307 mW over its 19.2 mW goal, and its chip 70.250 mW,
       against 30.512 and 81.255 mW for release 1.3's compact die. The
       goals stay on sign-off's whole-run figure (14.774 and 48.657 mW), and
       the README and the run record Power of revision B at the rated duty
       say that the core is over its goal at the rated duty. The report
       judges no goal
     - ``compact-power-rated`` in ``make signoff``
     - Open until the release 1.4 run
   * - R12-02
     - The clock slew check read only the core, behind an assumed driver and
       load at its ports, so the chip's clock nets between the pads and the
       core were never read. The worst pin of record was that boundary
       (``out_clk``, 0.148 ns)
     - Medium
     - ``compact-clock-slew`` runs after the chip's sign-off and also reads
       the chip with both netlists and both levels' sign-off parasitics, in
       every corner and mode. Inside ``make signoff`` a check on estimated
       wires fails. On the dafb6fe layout the chip check found the
       ``out_clk`` pad's input at 0.195 ns at slow, so the compact core now
       drives ``out_clk`` with a ``buf_16``, swapped in after the tree is
       built. A test build of 62005a6 read 0.080 ns there, and 0.142 ns at
       worst on both levels, with both sign-offs passing.
       An input pad's net is listed and not judged, because the kit's
       ``sg13g2_IOPadIn`` gives a fall edge of 0.208 ns at slow even at its
       smallest table load of 0.024 pF. These nets reach 0.308 ns at slow
       (``lk0_clk``), since the chip's wires from the pads to the core's
       clock pins run up to 470 um. Shorter wires need the core's clock
       pins moved to face their pads, which waits for a new floorplan
     - ``compact-clock-slew`` in ``make signoff``
     - Open until the release 1.4 run, and open for the input pads' nets
   * - R12-03
     - The test-mode proof compared the synthesized netlist, before scan and
       the tree stage's edits, while the README said that both levels were
       equal with ``test_mode`` at 0 and at 1
     - Medium
     - ``make revb-equivalence-routed`` proves the netlist of revision B's
       routed core equal to its own RTL with ``test_mode`` at 0 and at 1
       (``scan_en`` at 0), in the compact group of ``make signoff``. Both
       decided equal in 3 and 4 s on the dafb6fe layout, and the job found
       a netlist with ``out_d[0]`` and ``out_d[1]`` swapped different in
       26 s. The README names the netlist of each proof. The chip level has
       no proof in test mode beyond sign-off's own checks
     - ``revb-equivalence-routed`` in ``make signoff``
     - Open until the release 1.4 run
   * - R12-04
     - The compact excerpts were release 1.3's die, the revision B excerpts
       came from a first layout under configurations that no longer exist,
       the dafb6fe trial had no record, and the README's closed list named
       items that review rows keep open
     - Low
     - The first layout's excerpts are renamed as such and the layout record
       gives the commit and commands that repeat them. The README's closed
       and open lists follow the review rows. After the release 1.4 run the
       compact excerpts come from it, and the ``M2.j`` pending row returns
       if the density variant fails on it
     - ``make release-records`` after the release 1.4 run
     - Open until the release 1.4 run
   * - R12-05
     - The route hook kept the highest count it read, so a call whose first
       routes had 4,290 short edges and whose repair ended with 6 returned
       4,290. A route that the router repairs would fail the stage
     - Low
     - The count of the last overflow line after repair stands, a line of
       the first routes is skipped, and ``GRT-9010`` gives 0 only where no
       count came before it. The hook's test is out of CI, because a test
       of a build script is outside the project's checks, and the saved
       router lines on which the stop failed are kept with the tool log
       excerpts
     - Route stage of every layout
     - Closed
   * - R12-06
     - The power record led with the first layout's figures and named one
       machine's folders, the shift crossings record held a table of 2,803
       lines, the steady configurations shared the compact die's names, and
       the README called the mission die's clock slew not checked
     - Low
     - The power record leads with the figures of record and gives commands
       that a checkout repeats. The crossings record keeps its unit table
       and ten worst steps, with the whole list in a generated file beside
       it. The rated-duty runs are named ``gunnlod_core-compact_rated`` and
       ``gunnlod-compact_rated``. The README gives the mission core's 0.171
       ns at slow (59 pins over 150 ps) and says that 150 ps is revision
       B's target only
     - Run records Power of revision B at the rated duty and Shift paths
       across clock gate subtrees
     - Closed
