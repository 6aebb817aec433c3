Release notes
=============

Each release is built, signed off and handed off by one ``make signoff``
from a clean clone of its commit with an empty build folder. The run records
in ``runs/`` hold the report lines behind every figure below.

Release 1.4
-----------

Release 1.4 makes revision B the compact die. Revision B is release 1.2's
function with 43 more clock gates in front of 2,593 flip-flops that hold
their value in most cycles (Clocking plan, compact die revision B). The
mission die and the ECO are release 1.3's. Release 1.3's compact die, with
release 1.2's RTL, is rebuilt from 19479e1.

- ``make signoff`` lays out, signs off, checks and hands off revision B as
  the compact die, and the compact die's configurations hold the power goals
  of 19.2 mW for the core and 53.1 mW for the chip. A missing
  ``flow/compact.mk`` stops make.
- The compact die's tree stage sharpens every clock net over 0.135 ns, and
  ``compact-clock-slew`` fails where a clock pin is over the clocking plan's
  150 ps in any corner and mode, on the core alone and on the chip with both
  levels' parasitics. The core reads 0.148 ns at slow, where revision B's
  first layout had read 0.169 ns below ``u_merge_gate``. The chip check
  found ``out_clk`` at 0.195 ns at its pad, so the compact core now drives
  it with a ``buf_16``. It lists the input pads' nets without judging them,
  because the kit's input pad is slower than 150 ps at slow at any load.
- Revision B's synthesized core is proved against release 1.2's RTL with
  ``test_mode`` at 0 and at 1, its routed core against its own RTL with
  ``test_mode`` at 0 and at 1, and each unit register for register. The
  bench comparison shows that the ``drops`` and ``capacity`` runs set
  ``u_hist.running[8]`` with equal output streams.
- ``make compact-power-rated`` runs sign-off's power check over the bench's
  settled window of the workload run, where the hit-rate gates pass 21.3%
  of the core clock's edges. There revision B's core draws 19.507 mW, over
  its 19.2 mW goal, and its chip 70.250 mW (dafb6fe layout). The goals are
  judged on sign-off's whole-run figure (run record Power of revision B at
  the rated duty).
- ``make compact-shift-crossings`` lists the scan steps between gate
  subtrees with their hold slack (2,758 steps, +0.090 ns at worst).
- ``make signoff`` records the commit of its checkout and the machine's
  memory beside each step's peak, and ``make release-records`` stops when
  the run's checkout differs from the commit asked for or had changes. The
  route stage judges the router's last overflow count after repair.

The compact group of ``make signoff`` on revision B's layout gives SIGNOFF
PASS at both levels (core setup +1.695 ns, hold +0.052 ns, 14.774 mW; chip
setup +2.093 ns, hold +0.317 ns, 48.657 mW). Release 1.4's run, from a clean
clone alone on the machine, has not been made at this commit. A trial
``make signoff`` from a clean clone of dafb6fe, beside other work, ended in
13,735 s with every step passed and the same revision B layout.

Release 1.3
-----------

Release 1.3 corrects the chip's build and closes the ECO's open items, and
adds the compact die. The mission die's RTL (9e67a8e), core layout and
sign-off configurations are release 1.1's, and the ECO's patches are
release 1.2's. The run record is ``runs/release_1.3.rst``.

- Every chip step reads the routed core's hand-off views, by content. The
  mission chip is therefore the layout that release 1.1 handed off (final.def
  ``9f097a07...``, GDS ``949e33ae...`` apart from its dates), and it is now
  signed off: setup +2.117 ns, hold +0.327 ns, 61.819 mW. Release 1.1's
  sign-off had judged a chip routed on the placement-stage estimate
  (``255498ff...``: setup +2.149 ns, hold +0.325 ns).
- The ECO routes only its 29 touched nets, with every other net and
  release 1.1's fill held, so its core signs off (``nets_rerouted`` 29,
  setup +1.572 ns, hold +0.064 ns) and each metal layer's density equals
  release 1.1's within 0.01 points. The ECO chip stays open on
  ``[frozen]`` alone.
- The compact die carries release 1.2's function on a 2350 x 2350 um die
  (5,522,500 um2, 89.8% of the mission's), with a 1576.32 um core at 62.0%
  and TopMetal1 and Activ fill in the core. Both levels sign off (core setup
  +1.703 ns, hold +0.050 ns; chip setup +1.824 ns, hold +0.379 ns).
- ``make signoff`` runs the designs in groups side by side and writes and
  checks every hand-off set. Each heavy step books its measured memory peak
  from a 40 GB budget and waits its turn, so the whole run fits the
  machine. The release run at 19479e1, from a clean clone with an empty
  build folder, took 14,992 s and ended with every step passed: SIGNOFF
  PASS for the mission's and the compact die's core and chip and for the
  ECO core, the ECO chip open on ``[frozen]`` alone, each flat chip DRC open
  on the kit SRAMs' off-grid pins alone, and every own check and hand-off
  set passing. Excerpts of every sign-off run stand in ``runs/``.
- The route stage stops on the global router's own overflow and prints the
  edges over the adjusted capacity beside it. The compact core has a
  density run of its own, open on M2.j and TM2.c like the other cores'
  die-wide rules.

Release 1.2
-----------

Release 1.2 is release 1.1 with configuration bit 55, ``pileup_veto``, added
as a metal-only ECO on release 1.1's routed core (commit 6fbf4cd, records up
to b3b996d). With the bit at 1, a non-guard hit with its pile-up flag is
vetoed as it leaves the veto window. It sends no record and counts once in
``vetoed_cnt`` (specification, Control ring and Scanner). Release 1.1's RTL
(9e67a8e), flow scripts and sign-off configurations are unchanged. The RTL
change and the bench's additions are patches in ``eco/patches/``, applied to
a copy under ``build/eco/src``. The plan is in ``eco/README.rst``.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 6fbf4cd with
an empty build folder from 18:42 to 21:38 UTC (10,584 s, 2 h 56 min) and
ended with ``signoff: every step passed``, exit 0 (``runs/release_1.2.rst``).
It builds and signs off release 1.1, then the ECO at both levels. The commits
after 6fbf4cd add records, documents and review rows only.

Note that this exit 0 is of ``make signoff`` alone, and that the run did not
have its build to itself. A ``make handoff-views`` started by hand at
20:13 UTC ran beside it in the same build and routed the chip again on the
core's hand-off views. The run's ``signoff-eco-chip`` step then routed it
again on the chip's estimate of the core. The hand-off that followed
(``make handoff CHIP_VIEWS=build/chip/core``) exited 2, because release
1.1's set failed its check on a chip built on other core views (R7-10).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Verdict
   * - Release 1.1 core and chip sign-off
     - SIGNOFF PASS, 29 and 30 checks, with release 1.1's figures
   * - Release 1.1 own checks, scan, bench, density variant
     - as release 1.1, with ``checks-fill-timing`` PASS and
       ``bench-rate-envelope`` at 25.000 Mhits/s
   * - ECO equivalence: the ECO core against the patched RTL, and the ECO
       core with ``pileup_veto`` held at 0 against release 1.1's routed core
     - equivalent (exit 0) in both
   * - Bench on the patched RTL, the ECO core netlist and the chip netlist
       around it, with the scatter and shadow assertions
     - BENCH RUNS PASS at each. The ``pileup`` run fails on release 1.1's
       routed core as it must (``vetoed_cnt is 38, expected 49``)
   * - ECO core sign-off (``signoff/gunnlod_core_eco.toml``)
     - SIGNOFF OPEN, 29 passed; open: goals (``nets_rerouted`` 40 against
       the plan's 29, pending row)
   * - ECO chip sign-off (``signoff/gunnlod_eco.toml``)
     - SIGNOFF OPEN, 29 passed; open: frozen (start equal to the final
       layout) and levels (the core's run is OPEN)
   * - Base layers of both GDS against release 1.1 (``make eco-base-layers``)
     - PASS, every base layer identical at core and chip
   * - Flat timing, clock tree, EM, bus plan, output skew and fill timing
       on the ECO
     - PASS, with every SRAM clock inside 0.6 +/- 0.1 ns (0.553 to
       0.667 ns)
   * - Floorplan and scan targets, scan flush at core and chip, capture,
       four-state reset check
     - 42 passed, 8 of 8 chains, PASS
   * - Density variant of the ECO core
     - SIGNOFF PARTIAL, open on AFil.g 32.69%, TM1.c 11.01% and TM2.c
       0.00% (each a pending row), every other rule clean
   * - Flat chip DRC of release 1.1 and of the ECO (``gunnlod-flat``)
     - SIGNOFF PARTIAL at both chips, open on ``metal1_pin_Offgrid`` alone
       (8,192 markers, all in the kit's SRAM layouts, pending row), with
       the core checked inside the chip (3,872 s and 3,877 s)
   * - Hand-off, ``make handoff CHIP_VIEWS=build/chip/core``
     - exit 2. The ECO's set passes its check (23 views of 2 levels).
       Release 1.1's set is written (23 views), and its check fails on the
       chip's 4 "built on another" items, because the chip was routed on
       the chip's estimate of the core. That chip's GDS (8ae06537...) was
       signed off again: SIGNOFF PASS, 31 passed

Change
~~~~~~

The ECO stage (``build/eco/core/reports/eco_changes.txt``) uses 9 spare
cells. They are listed with the other spares in
``doc/integration_spares_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Spare
     - Use and type
     - Place (um)
     - Net it drives
   * - ``spare_ring_0_sdfrbpq_1_0``
     - shadow bit, ``sg13g2_sdfrbpq_1`` on ``ring_clk``
     - (506.88, 672.84)
     - ``eco_shadow_pileup``
   * - ``spare_ring_0_mux2_1_0``
     - shadow hold mux, ``sg13g2_mux2_1``
     - (504.48, 665.28)
     - ``eco_shadow_pileup_d``
   * - ``spare_coinc_3_sdfrbpq_1_1``
     - configuration bit, ``sg13g2_sdfrbpq_1`` on ``core_clk``
     - (1398.72, 151.20)
     - ``eco_pileup_veto``
   * - ``spare_coinc_3_mux2_1_0``
     - configuration hold mux, ``sg13g2_mux2_1``
     - (1395.36, 147.42)
     - ``eco_pileup_veto_d``
   * - ``spare_coinc_3_and2_1_0``
     - ``pileup_veto & window_hit[7][0]``, ``sg13g2_and2_1``
     - (1389.12, 147.42)
     - ``eco_pileup_hit``
   * - ``spare_coinc_3_or2_1_0``
     - leaving veto, ``sg13g2_or2_1``
     - (1389.60, 151.20)
     - ``eco_leaving_veto``
   * - ``spare_coinc_3_nor2_1_1``
     - inverted leaving veto, ``sg13g2_nor2_1``
     - (1387.68, 151.20)
     - ``eco_leaving_veto_n``
   * - ``spare_ring_0_buf_2_0``
     - repeater, ``sg13g2_buf_2``
     - (501.60, 665.28)
     - ``eco_load_event_far`` (1,438 um branch of ``load_event``)
   * - ``spare_coinc_1_buf_2_0``
     - repeater, ``sg13g2_buf_2``
     - (427.68, 752.22)
     - ``eco_shadow_pileup_far`` (1,414 um branch)

No cell is added, removed, moved or resized. The core's ``[frozen]`` check
holds its ports, pins, pin order, outline, placement, base layers and clock
tree. The router changed 40 nets (``make eco-net-changes``):

- the 29 touched nets: 9 new, 8 tie nets, ``load_accept``, ``load_event``,
  ``shift_register[55]``, ``window_hit[7][0]``, ``window_veto[7]`` and its
  inverter's output, 2 reset nets, 2 scan-enable nets and 2 chain links
- 8 clock nets, which the router routes anew on any reload
  (``make eco-reroute-noedit`` changes the same 8 with no edit)
- 3 neighbours moved to make way (``u_sbuf/_0814_``, ``u_sort/_00661_``,
  ``u_sort/_01032_``)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Core setup, hold (sign-off)
     - +1.572, +0.064 ns
     - +1.573, +0.064 ns
   * - Chip setup, hold (sign-off)
     - +2.149, +0.325 ns
     - +2.149, +0.326 ns
   * - Flat timing: func slow setup, fast hold
     - +1.572, +0.063 ns
     - +1.572, +0.063 ns
   * - New paths (ECO stage, the router's extraction): setup, hold,
       recovery, removal
     - none
     - +2.285, +0.155, +3.953, +1.448 ns; the shadow-to-configuration
       crossing +6.681 ns within its 8.51 ns bound
   * - Core power, chip power
     - 27.922, 61.820 mW
     - 27.923, 61.808 mW
   * - Core IR drop, chip IR drop
     - 0.0695%, 0.587%
     - 0.0695%, 0.587%
   * - Core metal fill, Metal1 to Metal5, share of the block
     - 16.37, 22.61, 21.23, 31.56, 42.92%
     - 15.56, 21.73, 20.46, 29.90, 41.55%
   * - Core density (density variant), Metal1 to Metal5, TopMetal1
     - 43.82, 38.56, 39.88, 49.91, 50.14%, 10.98%
     - 43.01, 37.68, 39.12, 48.27, 48.78%, 11.01%
   * - Scan chains
     - 880 to 881 flops, 78 spare flops apart
     - chains 0 and 3 at 882, 76 spare flops apart
   * - SRAM clock advance, slow, over the mean
     - 0.552 to 0.667 ns
     - 0.553 to 0.667 ns
   * - Fill in timing (``checks-fill-timing``): capacitance, setup, hold
     - +6.63%, +0.0069 ns, +0.0090 ns
     - +6.04%, +0.0052 ns, +0.0085 ns

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- ``nets_rerouted`` is 40 against the plan's 29 (pending row). The 11 nets
  over the plan are the 8 clock nets and 3 neighbours above. No cell or
  connection of them changes.
- The chip's ``[frozen]`` check cannot run, because sign-off refuses a start
  equal to the final layout. The chip database is release 1.1's byte for
  byte (checked by ``cmp``), and ``make eco-base-layers`` stands in. The
  chip's levels check stays open while the core's ECO run is OPEN.
- TopMetal1 fill is not drawn (R7-08), so the ECO core's TM1.c stays at
  11.01%.
- The chip of both releases is routed on the chip's own estimate of the
  core's views (R7-10). ``CHIP_VIEWS`` is fixed by the first parse of a
  clean build and exported to every step, while a later ``make`` in the same
  build takes the core's hand-off views and routes the chip again. The
  signed-off chip is the estimate-built one (final.def sha256 255498ff...).
  Release 1.1's hand-off of 14:29 UTC carried a chip routed again on the
  hand-off views (9f097a07...).

CI (``.ci/run``, which runs ``make ci``) on a clean clone of 7ec244b with an
empty HOME closed with ``14 passed, 0 failed`` in 331 s, release 1.2's
function checks among them. The later commits change records and documents
only.

You rebuild release 1.1 alone with ``git checkout 00bb808 && make signoff``.

Release 1.1
-----------

Release 1.1 is the design at commit 00bb808, with the same RTL (frozen at
9e67a8e, NBINS 36) and a new layout. ``make signoff SIGNOFF_FLAGS=--record``,
run once from a clean checkout of it with an empty build folder, ended with
``signoff: every step passed`` after 3,213 s (53 min 33 s) on 15 cores
(``runs/release_1.1.rst``). ``make handoff`` on the same build gave
``handoff-check: PASS, 23 views of 2 levels``, and its manifest is recorded
there. The commits after 00bb808 add the run's records, the regenerated
documents and the README. None changes RTL, constraints, flow or sign-off
configuration, except that the reason text of the three density rows in
``signoff/pending`` gives the release's figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Verdict
   * - Core sign-off (``signoff run signoff/gunnlod_core.toml``)
     - SIGNOFF PASS, 29 checks
   * - Chip sign-off (``signoff run signoff/gunnlod.toml``)
     - SIGNOFF PASS, 30 checks, the core's PASS found by the levels check
   * - IR-drop feed points against the pad ring
       (``make checks-feed-points``)
     - PASS, 8 VDD and 8 VSS
   * - Flat timing of both levels (``make checks-flat-timing``)
     - PASS in func, shift and capture at slow and fast
   * - Clock insertion, skew, SRAM clock advance, delay cells
       (``make checks-clock-tree``)
     - written; every SRAM inside 0.6 +/- 0.1 ns
   * - Supply current density (``make checks-em``)
     - PASS at both levels
   * - Bus plan, output skew (``make checks-bus-plan``,
       ``checks-output-skew``)
     - written
   * - Floorplan and scan targets (``make core-check-floorplan``)
     - 42 passed, 0 failed
   * - Scan flush, core netlist and chip netlist through the pads
     - 8 of 8 chains at each
   * - Scan capture (``make scan-capture``)
     - 8 of 8 chains
   * - Four-state reset check on the final netlists
       (``make xcheck-netlist``)
     - PASS
   * - Scatter-latency assertion (``make bench-scatter``)
     - PASS on the RTL and four netlists
   * - Generated documents
     - pad list, pictures, integration tables, spare table
   * - Density rules on the core alone (``make signoff-core-density``)
     - SIGNOFF PARTIAL: AFil.g, TM1.c and TM2.c open, each a row of
       ``signoff/pending``; the chip's density run passes

Results against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from the release 1.1 run at 00bb808
(``runs/release_1.1.rst``, ``runs/signoff_core.txt``,
``runs/signoff_chip.txt``) unless the row names another run. The release 1.2
run at 6fbf4cd repeats each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Target
     - Requirement or limit
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C), 5% OCV
     - 117.5 MHz (8.51 ns), setup uncertainty 0.256 ns
     - setup slack +1.572 ns (func)
     - core sign-off
   * - Placed timing, slow corner, ideal clocks
     - within 5% of the period (-0.43 ns)
     - func WNS +1.161 ns, TNS 0 ns
     - ``make core-timing`` at release 1.0 (``runs/core_place_timing.txt``),
       not run again on the guided placement
   * - Hold, slow and fast, every mode
     - 0 ns or more, 0.05 ns uncertainty
     - core +0.064 ns worst (fast), chip +0.325 ns
     - core and chip sign-off
   * - Link, host and ring clocks
     - 100, 100 and 10 MHz
     - met in every mode and corner
     - core sign-off
   * - Timing across both levels
     - setup and hold met in every mode and corner
     - flat setup +1.572 ns (func, slow), hold +0.063 ns (fast), every
       mode passes
     - ``make checks-flat-timing``
   * - Throughput, both links back to back
     - 25 Mhits/s sustained, measured at the output pins
     - 25.746 Mhits/s delivered at an offered 25.749 Mhits/s (link clocks
       3% fast, 9.709 ns, slices of 10 hits), 0 hits lost
     - bench ``rate``, RTL and four netlists, and both sign-off runs
   * - Throughput at the envelope
     - the same
     - slices of 3 hits with the output link at its capacity (4 records in
       120 ns), link clocks at 10.0 ns: 25.000 Mhits/s at an offered
       25.000, counted at the output pins, 0 of 1,800 lost. No margin
       stands there (3% fast: 24.809 Mhits/s, 52 lost busy)
     - ``make bench-rate-envelope`` at 4f1be98, RTL
       (``runs/rate_envelope.rst``)
   * - Throughput against NBINS
     - independent of NBINS 16 to 48 within the specification's envelope
     - 650 of 650 skew and short-slice runs equal to the model
     - ``make bench-sweeps`` at dd0a7e6 (``runs/nbins_sweep.rst``)
   * - Scatter latency, merge register to bank write
     - 4 cycles at most, as a testbench assertion
     - every write at 3 cycles at the bank SRAM pins, in all runs on the
       RTL and four netlists
     - ``make bench-scatter``
   * - Cells
     - about 30,000 (ceiling 60,000)
     - 30,052 logic cells at NBINS 36 (32,159 with the mapper's buffers)
     - core sign-off ``size``
   * - Utilisation
     - 56% at the start
     - 55.8% at the floorplan, 57.5% placed, 59.0% routed
     - core floorplan, floorplan check, core sign-off
   * - Outline
     - fixed at RTL freeze; locked goals 2,812,400 um2 (core) and
       6,150,400 um2 (chip)
     - block 1675.68 x 1678.32 um (2,812,327 um2), die 2480 x 2480 um
       (6,150,400 um2)
     - sign-off goals at both levels
   * - Static IR drop
     - 2.0% in the core, 1.0% pads to core (3% a rail)
     - core 0.070% (0.83 mV) at 27.92 mW; chip 0.587% (7.04 mV) at
       61.82 mW with the pads
     - core and chip sign-off
   * - Supply current density
     - DC limits of the technology LEF
     - worst 10.2% of the limit (core Metal1 rails), chip 4.8%
     - ``make checks-em``
   * - DRC, LVS, antennas, routing
     - clean, no waiver
     - 0 DRC markers counted at both levels (main, extra and density rules
       at the chip, 0 markers inside the core's outline in the chip's
       marker files), LVS clean, 0 antenna violations
     - core and chip sign-off
   * - Density of the core alone
     - the kit's density rules
     - AFil.g 32.69% (35), TM1.c 10.98% (25) and TM2.c 0.00% (25) below
       their minimum; every other layer inside its limits
     - ``make signoff-core-density``, pending rows
   * - Coverage
     - 90% lines and branches
     - 100% lines at both levels; branches 100% with the extra bench, and
       99.5% (378 of 380) by the twelve release runs alone
     - core and chip sign-off
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - chip 100% (30 of 30), control 95% (19 of 20) with the extra bench
       and 90% by the release runs alone; core 93.3% (28 of 30), control
       90% (18 of 20)
     - chip and core sign-off
   * - Scan
     - 8 chains through the link and output data pads, full scan
     - 8 chains of 880 to 881 flops, 17 lockup latches, 78 tied spare
       flops apart; flush passes on the core's and the chip's final
       netlists; one capture pattern passes
     - ``make scan-flush-final``, ``scan-flush-chip``, ``scan-capture``
   * - Equivalence
     - netlists equal to the RTL
     - final netlist equal to the synthesized one and to the RTL at both
       levels
     - sign-off ``equiv``, ``rtl``
   * - Resets
     - minimum length derived; each reset alone, in mid-traffic and in each
       cycle of a transfer
     - 13 ns functional, 35 ns in test mode (specification, Reset)
     - bench ``domain_resets``, ``reset``
   * - Pads
     - 55 pads, 56-lead QFN
     - 55 pads, bond plan checked (lead 15 unbonded)
     - ``generated-docs`` (``doc/padlist.rst``)
   * - Clock insertion and skew
     - registers at ports within 2% of the period or 300 ps of the mean
       (3% or 500 ps with macros); clock slew 150 ps at typical
     - core sign-off: skew 0.216 ns, port skew 0.132 ns, clock slew 54 ps.
       Flat at slow: ``core_clk`` 1.955 to 2.182 ns, SRAM clocks 1.430 to
       1.533 ns (0.552 to 0.667 ns ahead of their channels), ``lk0_clk``
       1.428 to 1.526 ns, ``lk1_clk`` 1.356 to 1.466 ns, ``host_clk`` 1.005
       to 1.055 ns, ``ring_clk`` 1.799 to 1.917 ns
     - core sign-off, ``make checks-clock-tree``
   * - Four-state reset check
     - no unknown control output after reset
     - 0 unknown outputs on the final netlists
     - ``make xcheck-netlist``

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release run against release run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0 (54f5264)
     - Release 1.1 (00bb808)
   * - Chip DRC markers inside the core's outline (marker files, not counted
       by sign-off)
     - 845 (M2.a 4, M2.b 11, M2.d 638, M3.d 139, M4.d 16, M5.d 37)
     - 0
   * - Metal fill over the core
     - the chip's, unchecked at either level
     - the core's own, Metal1 to Metal5. Shapes and spacing (M1Fil to
       M5Fil .a1, .b, .d) are in the core's sign-off DRC, which checks no
       density. Density rules run in ``make signoff-core-density`` and in
       the chip's DRC over the die
   * - SRAM clock advance, routed, slow
     - 0.513 to 1.038 ns, 9 of 10 outside 0.6 +/- 0.1 ns
     - 0.552 to 0.667 ns, all inside
   * - Delay cells
     - 801, 12,445 um2, 0.093 mW (0.34%)
     - 738, 11,716 um2, 0.074 mW (0.26%)
   * - Core clock skew, port skew (core sign-off)
     - 0.411, 0.222 ns
     - 0.216, 0.132 ns
   * - Bus A, B, C: length, repeaters on the worst paths
     - 7,275 um, 432; 3,334 um, 85; 4,602 um, 698
     - 6,855 um, 554; 4,293 um, 116; 3,028 um, 705
   * - Framer to pads hop: length, repeaters, delay cells
     - 1,337 um, 20, 51
     - 163 um, 13, 52
   * - Data to ``out_clk`` skew at the pads, slow; pin spread
     - +1.646 to +4.232 ns; 0.749 ns
     - +1.772 to +3.631 ns; 0.363 ns
   * - The same, fast
     - +0.460 to +1.687 ns; 0.183 ns
     - +0.478 to +1.544 ns; 0.153 ns
   * - Spare cells
     - none
     - 546 in 39 clusters, 195 ties, 10,685 um2
   * - Utilisation, routed
     - 58.3%
     - 59.0%
   * - Core power, chip power
     - 26.94, 60.82 mW
     - 27.92, 61.82 mW
   * - Core setup, hold; chip setup, hold
     - +1.648, +0.074 ns; +1.461, +0.454 ns
     - +1.572, +0.064 ns; +2.149, +0.325 ns
   * - Throughput figure
     - 25.00 Mhits/s at an offered 25.000
     - 25.746 Mhits/s at an offered 25.749, 0 hits lost

Core power rises by 0.98 mW. Spare cells and ties take 0.37 mW (78 spare
flip-flops on the clock trees), SRAM clock cells 0.22 mW (16 against 10),
and the rest follows the new placement's trees and repair
(``runs/release_1.1.rst``). Bus B is longer, because the sort stands
south-west of the spine's foot (``runs/core_place_guides.rst``). Bus A's
repeaters include the station-to-bank fan-out.

The 845 markers of release 1.0 came from sign-off's flattened copy of the
chip, which held the core's shapes only in part. The delivered GDS was legal
there (``runs/chip_core_markers.rst``). One example of each class:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Rule
     - Place (um)
     - Cause
   * - M2.a
     - (823.300, 1160.605)
     - a 0.005 um step not drawn in the GDS
   * - M2.b
     - (463.300, 824.560)
     - the same
   * - M2.d
     - (1850.30, 1881.645)
     - a 0.1449 um2 polygon copied as 0.104 um2
   * - M3.d
     - (1646.735, 1881.08)
     - a 4.849 um2 wire copied as its 0.058 um2 via pad
   * - M4.d
     - (1368.86, 1571.685)
     - as M2.d
   * - M5.d
     - (1646.735, 1916.78)
     - as M3.d

The 845-to-0 comparison is of two black-box runs. In both releases the
chip's sign-off took the core as a passed black box, and its checked copy
held the core's shapes only in part (in release 1.1, none of the core's vias,
devices or fill). The chip's DRC with the core checked flat inside it is
``make signoff-chip-flat`` (variant ``gunnlod-flat``,
``signoff/gunnlod_flat.toml``). On release 1.1's released chip GDS it writes
8,192 ``metal1_pin_Offgrid`` markers inside the core's outline, all in the
kit's SRAM layouts (a row of ``signoff/pending``), and no other marker there
(``runs/chip_flat_drc.rst``).

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- The RTL is complete at full size, one module per file, and frozen at
  commit 9e67a8e with NBINS 36. A later RTL change needs a reason from a
  report, a review or a failing test, and none was made.
- The core outline was fixed at the freeze (``CORE_SIDE``): core area
  1660.32 x 1663.20 um inside a 1675.68 x 1678.32 um block. The die is
  2480 x 2480 um, from ``make chip-floorplan`` on the core's abstract
  (``doc/chip.rst``).
- The core carries its own Metal1 to Metal5 fill. The core's sign-off DRC
  (``make signoff-core``, main and extra rules) checks the fill's sizes and
  spacing but not its density, and ``make signoff-core-density`` runs the
  kit's density rules on the block. The chip's sign-off DRC runs main,
  extra and density rules over the die.
- The chip's fill keeps 0.6 um off the core's outline (``flow/chip/fill.py``
  stops otherwise), and the chip's GDS merge stops on a cell-name clash
  (``flow/chip/gds.py``). Both stops were seen to fail on a bad input in the
  runs that review rows R5-01 and R5-02 give (3,156 Metal1 squares within
  0.6 um, a ``VIA_Via2_YX`` 0.1 um longer). Their logs are not kept, and no
  file under ``runs/`` records them.
- The output group stands at the east pins, the unit guides follow the
  plan's data flow, and ``rst_n`` is split at its pin
  (``runs/core_place_guides.rst``).
- Each SRAM clock has its own branch a channel. The route stage stops when
  a routed advance leaves 0.6 +/- 0.1 ns, seen failing on the 65f715f
  placement (``runs/core_sram_clocks.rst``).
- 546 spare cells in 39 clusters, with their types and places in
  ``doc/integration_spares.rst``.
- The IR-drop feed points are held to the pad ring by
  ``make checks-feed-points``.
- Chip mutant 107 is killed (``close_phase``), and ``gl_merge.v:495`` and
  ``gl_merge.v:536`` are reached (``lag_hold``, ``close_hold``) against the
  reference model with the close queue's bound.

Open after release 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's extraction does not read metal fill (tool row). On release
  1.1's core its SPEF is equal with and without the 307,387 fill shapes,
  344.9047 pF raw at every corner. The chip is timed on a core view that
  includes the fill (the router's extraction of ``final.odb``), while the
  core's sign-off leaves it out, and flat timing reads sign-off's SPEF
  without it. ``make checks-fill-timing`` stands in. On release 1.1 the fill
  adds 6.63% of net capacitance (357.1491 to 380.8280 pF) and moves the
  worst setup by +0.0069 ns and the worst hold by +0.0090 ns. With the 5%
  derate, the worst slack of each other group moves by: recovery
  -0.1115 ns, ``ring_clk`` -0.1244 ns, ``host_clk`` -0.0836 ns,
  ``path delay`` -0.0615 ns and ``out_clk`` -0.0162 ns (setup, slow), and
  removal +0.0048 ns (fast) (``runs/fill_timing.rst``).
- ``make mutant-proofs`` fails (exit 2). Core 92 and 99 are proved
  equivalent. Chip 90, core 26 and core 30 are argued, not shown, because
  their proofs stay undecided in the core and in their unit chains. With
  free inputs each differs at its unit's outputs: chip 90 by a flush
  token's flags, which reach only a bubble of the scanner's window, core 30
  by a descriptor of 0 or over 512 hits, which the merge never closes, and
  core 26 when ``scan_en`` is free. Since ``scan_en`` is 1 throughout shift,
  core 26's reading holds only with ``scan_en`` at 0 from reset on. They
  were tried again on 2026-12-24: the chains with a 7,200 s budget
  (undecided at 5,758 and 5,265 s), and core 26 by SymbiYosys's PDR
  (time-out at 5,400 s) and ABC's dprove (undecided at 2,440 s). No trace
  was found (``runs/verification.rst``).
- ``close_phase``, ``lag_hold`` and ``close_hold`` run as an extra bench,
  which sign-off counts outside a release only. By the twelve release runs
  alone the core's branches read 99.5% (R5-35).
- The scatter-latency assertion runs in ``make bench-scatter``, not in
  sign-off's own bench runs (tool row ``bench_scatter:assertion``).
  Sign-off's design check ``bench/inside`` bars names inside the design
  from the bench. Tried again on 2026-12-24, it refused 36 places, and an
  ``[[extra_bench]]`` runs in coverage and mutants only, not at a release
  (``runs/verification.rst``).
- The core clock skew is 0.216 ns against the tree builder's bound of
  0.15 ns. Ungated bank registers come earliest and the gated slice-buffer
  capture registers latest (``runs/core_sram_clocks.rst``, Core skew).
- Placement leaves 2 gcell edges one track over the adjusted capacity, in
  channel B at B5's pin edge (R5-62). The routed flow's global route leaves
  2 edges over and detailed routing 0 violations.
- Spare reach is over 400 um for 3 of 39 clusters (``u_banks`` 508,
  ``u_clkrst`` 1,633, ``u_ring`` 432 um).
- The SPEF of each level is extracted at one nominal corner, and sign-off
  scales its own corners.
- The chip's crossings of the scan entries and of ``rst_n`` are listed with
  their reasons and not verified by sign-off.
- Placed timing at release 1.1's placement is not recorded in
  ``runs/core_place_timing.txt``, which holds release 1.0's.
- The next base-layer release has three items (``runs/base_layer_items.rst``,
  review rows BL-01 to BL-03). Decap cells could join the core's fill, but
  no run behind "decap cells break rule M1.b" is recorded, and the kit's
  deck finds no M1.b marker on small blocks of decap cells. The ring and
  station guides drift out of their boxes after incremental placement
  (station median (808, 1183) um with 44 of 49 registers outside, ring
  (519, 663) um with 577 of 586 cells outside). Activ fill in the SRAM halos
  and block margin would close AFil.g (32.69% against 35%, 64,965 um2 more
  Activ in 168,502 um2 of halos and margin).

Release 1.0
-----------

Release 1.0 is the design at commit 54f5264, with records from 2286e75 to
0d6c265. Commit a0bd217 also rewrote the specification, flow, integration,
constraints and chip documents with its figures. Its run ended with ``signoff: every step
passed`` after 51 min (``runs/release_1.0.rst``). You rebuild it with
``git checkout 54f5264 && make signoff`` in a clean clone with an empty
``build/``, which takes about 50 min on 15 cores.
