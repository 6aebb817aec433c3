Metal fill in the core's timing
===============================

The core draws its Metal1 to Metal5 fill in the final stage
(``flow/core/finish.tcl``): 307,387 shapes in release 1.1. This record
measures what the fill does to the core's timing with the router's
extraction, reconciles the net capacitance figures of the earlier
comparison (chip DRC inside the core's outline record, Fill in the
parasitics), says which timing reads the fill, and runs sign-off's
extraction again with and without it.

Runs
----

All on 2026-12-24, branch ``rel12-fillt``, on release 1.1's core
(``$REL/core``, where ``REL`` is the build folder of release 1.1's release
run). Scripts: ``scripts/fill_timing.tcl`` and the target in
``flow/checks.mk`` (commit 68b176e), ``scripts/fill_view.tcl`` (9d7eb24),
``scripts/fill_rc.tcl`` (28aabe7), ``scripts/spef_net_cap.py`` (68b176e).

- Fill timing:
  ``make checks-fill-timing FILL_TIMING_DB=$REL/core/final.odb``:
  exit 0, 10 s, the slow and fast sessions side by side on 2 threads each;
  table in ``build/checks/fill_timing/summary.txt``.
- The same target on bad inputs, each seen to fail:

  - ``FILL_TIMING_DB=$REL/core/route.odb``
    (a routed database without fill): exit 2, both corners stop with
    ``fill_timing: .../route.odb holds no fill, so there is nothing to
    compare``.
  - ``SDC_FILE=build/bad/gunnlod_core_6p8.sdc`` (the core's constraints
    with ``core_period`` 6.8 ns in place of 8.51 ns): exit 2; slow stops
    with ``fill_timing: 99 endpoints have negative max slack with the
    fill`` (core_clk worst -0.1393 ns with fill); fast passes.

- Net capacitance, router's extraction, with and without fill, of the
  database and of the DEF: ``scripts/fill_rc.tcl`` in the router on 2
  threads, with ``FILL_LAYOUT`` each of ``final.odb`` and ``final.def``,
  ``FILL_LEFS`` the kit's technology, cell and SRAM LEF files and
  ``RCX_RULES`` the flow's.
- Timing view with and without fill: ``scripts/fill_view.tcl`` in the
  router on 2 threads at slow, ``FILL_KEEP`` 1 and 0, each view
  compared with the release's ``build/core/views/gunnlod_core_slow.lib``.
- Sign-off with fill:
  ``signoff run signoff/gunnlod_core.toml -D core=$REL/core --only parasitics,slack --out build/so_fill``:
  SIGNOFF PARTIAL, parasitics 3 of 3 and slack 63 of 63 items passed,
  2 min 4 s.
- Sign-off without fill: the same with ``-D core=build/r11_nofill --out
  build/so_nofill``. ``build/r11_nofill`` holds release 1.1's
  ``final.def`` with its ``FILLS`` section (307,387 shapes) cut out, and
  links to the rest of the release's core folder. SIGNOFF PARTIAL,
  parasitics 3 of 3 and slack 63 of 63 items passed, 1 min 56 s.
- Both sign-off runs ran under ``taskset -c 0-3``, one after the other.

Method
------

- Database: ``final.odb`` as read, then every fill shape deleted in the
  session (``odb::dbFill_destroy``); the file is not written.
- Extraction: ``extract_parasitics -ext_model_file $RCX_RULES`` with the
  router's options of ``EXTRACT_OPTIONS``, the route stage's and the timing
  views' command, with the flow's rules (``rcx_patterns.rules`` of the
  platform, a link to the kit's ``IHP_rcx_patterns.rules``). One nominal
  model, not scaled by corner.
- Corners: slow views (``SLOW_LIB_FILES``) for setup and recovery, fast
  views (``FAST_LIB_FILES``) for hold and removal, a session each.
- Constraints: ``constraints/gunnlod_core.sdc`` in func mode, propagated
  clocks, derate 0.95 early and 1.05 late on cells and nets (sign-off's
  5%, ``signoff help timing``; the SDC sets the same and the script sets it
  again).
- Endpoints: for each path group of the timer, every endpoint within
  0.2 ns of the group's worst slack, with fill or without; each is timed
  in both extractions. Rows ``all``: every endpoint within 0.2 ns of the
  design's worst of that check.
- Change: slack with fill minus slack without. Loss and gain: the largest
  change at one endpoint of the row, down and up.
- Net capacitance: the sum of every net's wire capacitance after
  extraction, couplings grounded on both nets, as the timer reads it.
- Every driver of a loaded net carries parasitics in both extractions; 578
  drivers carry none, each on a net without a load (spare cells' outputs,
  the slice buffers' unused read bits 48 to 63).

Net capacitance
---------------

- 307,387 fill shapes: Metal1 460,329 um2, Metal2 635,849 um2, Metal3
  596,968 um2, Metal4 887,432 um2, Metal5 1,207,144 um2.
- Router's extraction of ``final.odb``: 357.1491 pF without fill,
  380.8280 pF with it (+23.6789 pF, +6.63%).

Setup and recovery, slow
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 11 11 10 10 10 10

   * - Check
     - Group
     - Endpoints
     - Without fill (ns)
     - With fill (ns)
     - Change (ns)
     - Loss (ns)
     - Gain (ns)
     - Mean (ns)
   * - recovery
     - recovery
     - 14
     - 1.8720
     - 1.7605
     - -0.1115
     - -0.1120
     - -0.0993
     - -0.1053
   * - setup
     - core_clk
     - 107
     - 1.5638
     - 1.5707
     - +0.0069
     - -0.0144
     - +0.0088
     - +0.0037
   * - setup
     - host_clk
     - 9
     - 6.2705
     - 6.1869
     - -0.0836
     - -0.0944
     - -0.0673
     - -0.0782
   * - setup
     - lk0_clk
     - 7
     - 2.3774
     - 2.3887
     - +0.0113
     - -0.0787
     - +0.0113
     - -0.0400
   * - setup
     - lk1_clk
     - 7
     - 2.3129
     - 2.3096
     - -0.0032
     - -0.0796
     - +0.0120
     - -0.0167
   * - setup
     - out_clk
     - 5
     - 2.1410
     - 2.1248
     - -0.0162
     - -0.0173
     - -0.0110
     - -0.0146
   * - setup
     - ring_clk
     - 1
     - 45.4704
     - 45.3460
     - -0.1244
     - -0.1244
     - -0.1244
     - -0.1244
   * - setup
     - path delay
     - 15
     - 3.2780
     - 3.2166
     - -0.0615
     - -0.0651
     - -0.0551
     - -0.0592
   * - setup
     - all
     - 107
     - 1.5638
     - 1.5707
     - +0.0069
     - -0.0144
     - +0.0088
     - +0.0037

- Worst endpoints with fill: recovery ``u_banks/bank_regs[6].capture[30]``
  RESET_B; core_clk ``u_sbuf/gen_memory[1].hit[33]`` D; host_clk
  ``u_framer/link_data[6]`` D; lk0_clk ``u_lrx0/beat_frame`` D; lk1_clk
  ``u_lrx1/beat_frame`` D; out_clk ``out_d[0]``; ring_clk ``ring_out``;
  path delay (the crossings' ``set_max_delay`` bounds)
  ``u_lrx1/u_fifo/read_gray[2]`` D.
- The 107 endpoints within 0.2 ns of the design's worst setup are all
  core_clk's.

Hold and removal, fast
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 11 11 10 10 10 10

   * - Check
     - Group
     - Endpoints
     - Without fill (ns)
     - With fill (ns)
     - Change (ns)
     - Loss (ns)
     - Gain (ns)
     - Mean (ns)
   * - hold
     - core_clk
     - 8,962
     - 0.0815
     - 0.0905
     - +0.0090
     - -0.0097
     - +0.0306
     - +0.0021
   * - hold
     - host_clk
     - 47
     - 0.1678
     - 0.1695
     - +0.0017
     - +0.0005
     - +0.0109
     - +0.0031
   * - hold
     - lk0_clk
     - 892
     - 0.1400
     - 0.1402
     - +0.0003
     - -0.0027
     - +0.0101
     - +0.0018
   * - hold
     - lk1_clk
     - 924
     - 0.1463
     - 0.1493
     - +0.0030
     - -0.0027
     - +0.0096
     - +0.0018
   * - hold
     - out_clk
     - 13
     - 0.3800
     - 0.3836
     - +0.0036
     - +0.0035
     - +0.0143
     - +0.0058
   * - hold
     - ring_clk
     - 323
     - 0.1231
     - 0.1225
     - -0.0006
     - -0.0009
     - +0.0299
     - +0.0025
   * - removal
     - removal
     - 68
     - 0.3081
     - 0.3129
     - +0.0048
     - +0.0029
     - +0.0139
     - +0.0078
   * - hold
     - all
     - 10,130
     - 0.0815
     - 0.0905
     - +0.0090
     - -0.0097
     - +0.0306
     - +0.0020

- Worst endpoints with fill: core_clk ``u_sbuf/u_sb1/u_mem/A_ADDR[4]``;
  host_clk ``u_framer/u_records/read_gray[0]`` SCD; lk0_clk
  ``u_lrx0/u_fifo/storage[4][39]`` SCD; lk1_clk ``scan_lockup_2_10`` D;
  out_clk ``out_d[6]``; ring_clk ``u_ring/shadow[31]`` SCD; removal
  ``u_lrx1/u_fifo/storage[1][6]`` RESET_B.
- Hold slack of the core sits within 0.2 ns of its worst at most
  endpoints (hold repair's 0.1 ns margin), so the hold rows count
  thousands.

Against the earlier comparison
------------------------------

- Earlier: release 1.0's placement, no derate, the worst endpoint of each
  group only (chip DRC inside the core's outline record, Fill in the
  parasitics).
- Now: release 1.1's ``final.odb``, 5% derate, every endpoint within
  0.2 ns of its group's worst.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18

   * - Row
     - Earlier (ns)
     - Release 1.1 (ns)
   * - recovery, worst
     - -0.1314
     - -0.1115 (largest loss -0.1120)
   * - ring_clk setup, worst
     - -0.1436
     - -0.1244
   * - host_clk setup, worst
     - -0.1045
     - -0.0836 (largest loss -0.0944)
   * - out_clk setup, worst
     - -0.0323
     - -0.0162
   * - core_clk setup, worst
     - +0.0210
     - +0.0069 (largest loss -0.0144)
   * - lk0_clk setup, worst
     - +0.0143
     - +0.0113 (largest loss -0.0787)
   * - core_clk hold, worst
     - +0.0008
     - +0.0090 (largest loss -0.0097)
   * - lk0_clk hold, worst
     - -0.0007
     - +0.0003 (largest loss -0.0027)
   * - out_clk hold, worst
     - +0.0079
     - +0.0036

- The design's worst setup gains 0.0069 ns with the fill and its worst
  hold 0.0090 ns. The largest loss at any window endpoint is 0.1244 ns
  (ring_clk, 45.35 ns of slack left); within 0.2 ns of the design's worst
  setup it is 0.0144 ns, and of the worst hold 0.0097 ns.

Two baselines reconciled
------------------------

- The earlier record gave 302.7676 pF "with and without fill" from the DEF
  and 314.48 pF without, 338.15 pF with fill from the database. The two
  figures come from two extraction engines, not from the DEF and the
  database.
- 302.7676 pF is sign-off's extraction: OpenROAD's ``extract_parasitics``
  (OpenRCX) on the DEF, summed over the SPEF's ``*D_NET`` totals. Sign-off
  extracts once and writes each corner's SPEF with the same values and its
  own ``*C_UNIT`` (1.12 pF slow, 1 pF typical, 0.88 pF fast), so the raw sum
  is the same at each corner.
- 314.48 and 338.15 pF are the router's extraction (its own engine, the version
  in ``tools/README.rst``), the route stage's and the timing views' extraction.
- The earlier runs' files are not kept. On release 1.1 the same figures
  are:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Extraction of release 1.1's core
     - Without fill (pF)
     - With fill (pF)
     - Run
   * - Sign-off (OpenRCX), ``final.def``, raw sum, each corner's SPEF
     - 344.9047
     - 344.9047
     - ``build/so_nofill``, ``build/so_fill``, ``scripts/spef_net_cap.py``
   * - Sign-off's figures with the unit: slow, typical, fast
     - 386.2932, 344.9047, 303.5161
     - 386.2932, 344.9047, 303.5161
     - ``report.json`` of both runs (``wire_capacitance_*_pf``)
   * - Router, ``final.odb``
     - 357.1491
     - 380.8280
     - ``scripts/fill_rc.tcl``, ``make checks-fill-timing``
   * - Router, ``final.def``
     - 357.1491
     - 380.9447
     - ``scripts/fill_rc.tcl``
   * - Router, hand-off SPEF (``build/handoff/gunnlod_core``)
     - -
     - 380.8280 at slow, typical and fast
     - release 1.1's ``make handoff``, ``scripts/spef_net_cap.py``

- Engine: without fill, on the same 41,059 extracted nets and the same
  rules file (the flow's ``RCX_RULES`` and sign-off's rules are one file,
  byte for byte), the router gives 357.1491 pF and OpenRCX 344.9047 pF:
  the router reads 3.55% more. On release 1.0 it read 3.87% more (314.48
  against 302.7676 pF).
- Fill: the router reads the database's fill as metal beside each net:
  +23.6789 pF (+6.63%; release 1.0: +7.5%). OpenRCX does not: sign-off
  reads the DEF's 307,387 fills into its database (its own
  ``layout/final.def`` lists them) and writes the same SPEF without them.
- DEF against database: none without fill (357.1491 pF both); with fill
  the DEF reads 0.03% more (588,643 pieces of metal against 585,442).
- Corner: the router's extraction is one nominal model at every corner,
  sign-off's is scaled by 1.12 at slow and 0.88 at fast. Sign-off's slow
  figure without fill (386.2932 pF) is 1.4% over the router's with fill
  (380.8280 pF).

Which timing reads the fill
---------------------------

- The chip is timed on a core view that includes the fill, while the
  core's sign-off leaves it out.
- Core timing views: ``flow/core/views.tcl`` extracts ``final.odb`` with
  the router. The slow view written again from release 1.1's
  ``final.odb`` with its fill equals the release's
  ``gunnlod_core_slow.lib`` byte for byte; written without the fill, 1,737
  of its 3,179 lines differ. The chip's sign-off reads these views
  (``signoff/gunnlod.toml``, ``lib`` of ``gunnlod_core``).
- Hand-off SPEF: the router's extraction of ``final.odb``, 380.8280 pF,
  with the fill.
- Core's sign-off (parasitics, slack): OpenRCX on ``final.def``, without
  the fill.
- Flat timing and the clock tree check (``make checks-flat-timing``,
  ``make checks-clock-tree``): sign-off's SPEF, without the fill.

Sign-off's extraction and the fill
----------------------------------

- Row under retry: "tool: sign-off's extraction does not read fill; the
  router's figures stand in".
- With fill and without, sign-off's SPEF files are equal at slow, typical
  and fast past their first four lines (the ``*DATE`` line differs).
- Both runs: net capacitance 386.2932 pF slow, 344.9047 pF typical,
  303.5161 pF fast; setup +1.5721 ns (func, slow), hold +0.0636 ns (func,
  fast), as release 1.1's whole sign-off.
- The row still holds: sign-off's extraction does not read the fill. It
  stays open as a 'tool:' row; ``make checks-fill-timing`` is the own check
  that stands in, and fails on negative slack with the fill.
