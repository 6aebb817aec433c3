SRAM clock advance: check and stops
===================================

Each SRAM clock pin runs 0.6 ns ahead of the mean arrival of the registers
that launch its inputs, within 0.1 ns, at the slow corner (specification,
Physical plan, Read-path budgets). Three steps judge it: the clock tree
stage on global routes (aim ``SRAM_CLOCK_AIM`` 0.52 ns +/-
``SRAM_CLOCK_TOLERANCE``), the route stage on the router's extraction
(0.6 +/- 0.1 ns), and ``make checks-clock-tree`` on sign-off's slow SPEF
(0.6 +/- 0.1 ns). This record gives the check's runs on release 1.1 and
on bad inputs, and the exit status of both stages' stops as seen.

The check
---------

- ``make checks-clock-tree`` (``scripts/clock_tree.tcl``, commit
  68b176e) times the flat chip with the core's sign-off netlist and
  sign-off's SPEF of each level, at slow and fast, propagated clocks, func
  mode.
- At slow it fails (the router exits 1, make 2) when an SRAM's advance over
  its launching registers' mean lies outside ``SRAM_CLOCK_ADVANCE`` +/-
  ``SRAM_CLOCK_TOLERANCE`` (0.6 +/- 0.1 ns, ``flow/core/backend.mk``),
  after writing its table. Before, it printed the miss and exited 0.
- Beside the mean it measures the earliest and the latest launching
  register of each SRAM. The latest launches the data that meets the
  advanced SRAM clock with the least setup margin (the largest advance),
  the earliest the data with the least hold margin (the smallest
  advance). They are figures, not judged: the window is set on the mean.
- ``flow/core/sram_clock.tcl`` (``launch_mean``) is unchanged; the check
  has its own measure.

Runs
----

All on 2026-12-24, branch ``rel12-fillt``, with ``CHECKS_THREADS=2``, on
release 1.1's sign-off folders
(``$REL/signoff/gunnlod`` and ``$REL/signoff/gunnlod_core``, as
``CHECKS_CHIP_OUT`` and ``CHECKS_CORE_OUT``, where ``REL`` is the build folder
of release 1.1's release run).

.. list-table::
   :header-rows: 1
   :widths: 30 34 10

   * - Run
     - Result
     - Exit
   * - Release 1.1 as signed off
     - every SRAM inside; advance 0.552 to 0.667 ns over the mean
     - 0
   * - Window narrowed: ``SRAM_CLOCK_TOLERANCE=0.05``
     - ``clock_tree: func slow_1p08V_125C 1 SRAM clocks outside the window
       of 0.6 +/- 0.05 ns: u_core/u_banks/u_bank2/u_mem`` (0.667 ns)
     - 2
   * - Doctored SPEF: ``CHECKS_CORE_OUT=build/ct_bad/gunnlod_core``
     - ``clock_tree: func slow_1p08V_125C 1 SRAM clocks outside the window
       of 0.6 +/- 0.1 ns: u_core/u_banks/u_bank7/u_mem`` (0.486 ns)
     - 2

- The doctored folder links release 1.1's core netlist and fast SPEF, and
  holds its slow SPEF with the capacitance of ``sram_clock_7_net`` (B7's
  clock pin) times 20, from 2.33 fF to 46.6 fF:
  ``python3 scripts/spef_scale_net.py .../gunnlod_core/parasitics/slow_1p08V_125C.spef
  build/ct_bad/gunnlod_core/parasitics/slow_1p08V_125C.spef sram_clock_7_net 20``.
  B7's clock pin then arrives 1.597 ns against 1.531 ns.
- Each run takes about 4 s.

Release 1.1 at sign-off's slow extraction
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 10 12 26

   * - SRAM
     - Clock pin (ns)
     - Launch mean (ns)
     - Advance over mean (ns)
     - Over earliest (ns)
     - Over latest (ns)
     - Latest launching register
   * - B0
     - 1.469
     - 2.095
     - 0.626
     - 0.594
     - 0.651
     - ``u_banks/bank_regs[0].din[44]``
   * - B1
     - 1.466
     - 2.080
     - 0.614
     - 0.556
     - 0.639
     - ``u_banks/bank_regs[1].din[1]``
   * - B2
     - 1.432
     - 2.099
     - 0.667
     - 0.552
     - 0.706
     - ``u_banks/bank_regs[2].din[47]``
   * - B3
     - 1.430
     - 2.066
     - 0.636
     - 0.593
     - 0.674
     - ``u_banks/bank_regs[3].din[32]``
   * - B4
     - 1.531
     - 2.107
     - 0.576
     - 0.449
     - 0.624
     - ``u_banks/bank_regs[4].din[39]``
   * - B5
     - 1.530
     - 2.116
     - 0.586
     - 0.433
     - 0.637
     - ``u_banks/bank_regs[5].din[7]``
   * - B6
     - 1.531
     - 2.106
     - 0.575
     - 0.461
     - 0.619
     - ``u_banks/bank_regs[6].din[39]``
   * - B7
     - 1.531
     - 2.083
     - 0.552
     - 0.424
     - 0.611
     - ``u_banks/bank_regs[7].din[47]``
   * - SB0
     - 1.513
     - 2.091
     - 0.578
     - 0.514
     - 0.636
     - ``u_sbuf/port_din[15]``
   * - SB1
     - 1.533
     - 2.095
     - 0.562
     - 0.494
     - 0.617
     - ``u_sbuf/port_din[15]``

- Times are chip-level arrivals (the chip's clock tree to ``u_core``
  included), late, rising edge; 59 launching registers a bank, 60 a slice
  buffer.
- Mean: 0.552 ns (B7) to 0.667 ns (B2), 0.033 ns under the 0.7 ns
  ceiling.
- Latest launching register: up to 0.706 ns (B2,
  ``bank_regs[2].din[47]``). Earliest: down to 0.424 ns (B7,
  ``bank_addr[58]``). Earliest registers per SRAM are the address, enable,
  read and write registers of ``u_banks`` and ``u_sbuf/port_din[47]``
  (table in ``build/checks/clock_tree/clocks_func_slow_1p08V_125C.txt``).
- The route stage's nominal extraction read each advance 0.004 ns (B7) to
  0.026 ns (SB0) lower than sign-off's slow SPEF (release 1.1's
  ``route.log``: 0.537 to 0.650 ns).
- At fast the advance is 0.220 to 0.274 ns over the mean (not judged).

The stages' stops
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 10

   * - Stage
     - Run
     - Seen
     - Exit
   * - route
     - scratch build folder ``trial55``: release 1.1's placement of 65f715f
       (``place.odb`` sha256 82d5fa6e..., as release 1.1's),
       ``SRAM_CLOCK_AIM=0.55`` in the stage stamp
     - ``route: extracted: SRAM clock advance 0.565 to 0.707 ns``, B4 0.703,
       B5 0.707, B6 0.707 ns outside; ``Error: route.tcl, 96 route: 3 SRAM
       clocks outside the window of 0.6 +/- 0.1 ns on the extracted routes;
       route.odb taken back``
     - router 1; make's recipe ``Error 1``; make 2 (``trial55/rc``)
   * - route
     - release 1.1 (``REL``), aim 0.52
     - 0.537 to 0.650 ns, every SRAM ok
     - 0
   * - clock tree
     - this branch: ``flow/core/cts.tcl`` on release 1.1's ``place.odb``
       (copy in ``build/cts_stop``), 2 threads,
       ``SRAM_CLOCK_TOLERANCE=0.09``, aim 0.52
     - placed 0.479 to 0.537 ns; legal 0.505 to 0.612 ns, B3 0.612 ns
       outside 0.52 +/- 0.09 ns; ``Error: cts.tcl, 556 cts: 1 SRAM clocks
       outside the stage window of 0.52 +/- 0.09 ns``; no ``cts.odb``
       written
     - router 1; make's recipe ``Error 1``; make 2
   * - clock tree
     - release 1.1, aim 0.52, tolerance 0.1
     - placed 0.479 to 0.537 ns, legal 0.505 to 0.612 ns, every SRAM ok
     - 0

- trial55's ``route.log`` ends at the stop (12:30:14); the folder holds no
  ``route.def``, and a ``route.odb`` written at 12:36, after the stop.
- trial55's clock tree stage ran an earlier ``flow/core/cts.tcl`` (stamp
  sha256 8e5216e2..., release 1.1's is 68b0902a...), which judged 0.6 +/-
  0.1 ns: legal 0.543 to 0.592 ns, exit 0.
- The clock tree stop run: ``make -f Makefile -f build/cts_stop/run.mk
  cts-stop CORE=build/cts_stop THREADS=2 SRAM_CLOCK_TOLERANCE=0.09``, where
  ``run.mk`` runs ``$(layout) flow/core/cts.tcl``; 16:45:38 to 16:51:30.
  The stage's first check passed (aim 0.52 ns within 0.09 ns of 0.6 ns),
  its placed window too, and the legal window stopped it.
