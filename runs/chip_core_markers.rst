Chip DRC inside the core's outline
==================================

Release 1.0 left the metal fill over the core to the chip: ``flow/chip/fill.py``
drew Metal1 to Metal5 squares between the core's wires. No counted DRC run saw
that fill. The chip's deck wrote 845 markers inside the core's outline, and
sign-off counted none of them. This record judges those markers, moves the
fill into the core, and gives the runs after the fix. The core's outline in
the chip is (401.28, 399.00) to (2076.96, 2077.32) um.

Release 1.0 markers
-------------------

- Run: the release's chip sign-off folder, ``signoff/gunnlod/drc``, on the
  release's ``chip/final.gds``.
- 845 markers inside the core's outline, in six classes:

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 36 36

   * - Rule
     - Deck
     - Markers
     - Example marker (um)
     - Polygon there: delivered GDS against sign-off's checked copy
   * - M2.a
     - main
     - 4
     - (823.300, 1160.605) to (823.305, 1160.735)
     - (822.615, 1142.255) to (823.320, 1161.025), 3.8773 um2, against the
       same wire cut at y = 1160.980, 3.8645 um2, which leaves a 0.005 um
       step
   * - M2.b
     - main
     - 11
     - (463.300, 824.560) to (463.365, 824.605)
     - (462.615, 813.815) to (463.370, 825.025), 2.3958 um2, against the
       same wire cut at y = 824.980, 2.3766 um2
   * - M2.d
     - extra
     - 638
     - (1850.30, 1881.645) to (1850.50, 1882.165)
     - 0.1449 um2 against 0.1040 um2 (limit 0.144 um2)
   * - M3.d
     - extra
     - 139
     - (1646.735, 1881.08) to (1647.025, 1881.28)
     - wire (1622.780, 1881.08) to (1647.025, 1881.28), 4.8490 um2, against
       the via pad alone, 0.0580 um2
   * - M4.d
     - extra
     - 16
     - (1368.86, 1571.685) to (1369.06, 1572.205)
     - 0.1449 um2 against 0.1040 um2
   * - M5.d
     - extra
     - 37
     - (1646.735, 1916.78) to (1647.025, 1916.98)
     - wire (1588.220, 1916.78) to (1647.025, 1916.98), 11.7610 um2,
       against the via pad alone, 0.0580 um2

- Three examples a class were read, 18 in all. In the delivered GDS each
  polygon there is at least 0.1449 um2, and each step marked in the checked
  copy is not drawn.
- The release's core sign-off ran the same deck on the same core layout
  and found 0 markers.
- The checked copy held the core's shapes only in part. Area inside the
  core's outline, delivered GDS against checked copy:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Layer
     - Delivered (um2)
     - Checked copy (um2)
   * - Metal1
     - 766,004.5
     - 318,573.8
   * - Metal2
     - 446,143.0
     - 314,606.2
   * - Metal3
     - 511,020.9
     - 436,930.4
   * - Metal4
     - 508,598.4
     - 492,416.2
   * - Metal5
     - 176,705.9
     - 112,809.7
   * - TopMetal1
     - 298,791.1
     - 174,988.5
   * - Via1 to Via4
     - 39,871.4, 26,432.6, 18,077.8, 5,273.8
     - 0, 0, 0, 0

- Cause: sign-off's flattened copy of a chip whose core has a passed run
  of its own keeps only part of the core's metal and none of its vias. A via pad
  kept without its wire falls under the minimum area (M2.d to M5.d). A wire
  kept shorter than drawn leaves a step (M2.a, M2.b).
- Finding: tool. The 845 markers come from sign-off's own flattening, not
  from the delivered layout. No layout change follows from them.

Fix
---

- The core fills Metal1 to Metal5 in its final stage (``flow/core/finish.tcl``,
  ``density_fill`` with ``flow/core/fill.json``), after the fill cells and
  before ``final.odb`` and ``final.def``.
- Fill rules, from the kit's rule values:

  - squares of 5, 4, 3 and 2 um (MFil.a1 2 um, MFil.a2 5 um)
  - 0.6 um between fill squares (MFil.b), 1.2 um on Metal5
  - 0.42 um to any other metal (MFil.c)
  - 1.0 um inside the block's outline

- The fill is in the database, so the DEF, the core's GDS, its timing views
  and the hand-off SPEF carry it. ``flow/core/gds.py`` moves the DEF's fill
  cell into the core's top cell and stops unless every DEF fill is streamed.
- The chip's metal fill stays 0.6 um outside the core's outline (the larger
  of MFil.b and MFil.c). ``flow/chip/fill.py`` stops if a chip fill square
  lies within that distance. The chip's supply straps over the core are
  unchanged.
- Core fill added, ``make core-final``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Layer
     - Fill (um2)
     - Share of the block
   * - Metal1
     - 469,065
     - 16.7%
   * - Metal2
     - 654,209
     - 23.3%
   * - Metal3
     - 642,110
     - 22.8%
   * - Metal4
     - 915,688
     - 32.6%
   * - Metal5
     - 1,299,956
     - 46.2%

- 317,787 fill squares in all. The block is 1675.68 x 1678.32 um
  (2,812,327 um2).

Core DRC with density
---------------------

- Run: ``signoff run signoff/gunnlod_core.toml --only drc --out build/so_core_drc``,
  2,270 s, on the filled core.
- 862 KLayout rules and the density rules ran. 0 shapes of the database are
  missing from the GDS, and 0 cells differ.
- Every main, extra and fill rule gives 0 markers, MFil.c (fill to metal)
  and MFil.a2 (fill width) included.
- Three global density rules fail:

.. code-block:: text

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (837.84, 839.16) in gunnlod_core
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (837.84, 839.16) in gunnlod_core
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (837.84, 839.16) in gunnlod_core

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Layer
     - Block density
     - Kit's limits
   * - Activ
     - 32.58%
     - 35 to 55%
   * - GatPoly
     - 22.87%
     - at least 15%
   * - Metal1
     - 43.92%
     - 35 to 60%
   * - Metal2
     - 39.13%
     - 35 to 60%
   * - Metal3
     - 41.00%
     - 35 to 60%
   * - Metal4
     - 50.64%
     - 35 to 60%
   * - Metal5
     - 52.51%
     - 35 to 60%
   * - TopMetal1
     - 10.62%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25 to 70%

- Activ: the core's rows are full of cells, and device fill is drawn at the
  chip, outside the cells.
- TopMetal2: the chip's power layer. The core draws none.
- TopMetal1: the core's straps, pins and buses. Fill of the kit's
  TopMetal1 rule file (10 x 5 um, 3.0 um apart, 4.9 um to other metal) adds
  584,450 um2, 20.8% of the block (scratch ``density_fill`` run on the
  filled core). It is not drawn: the plan routes buses over the SRAMs on
  TopMetal1, and the chip meets the rule (31.87%).
- Run: ``signoff run signoff/gunnlod_core.toml --only lvs --out build/so_core_lvs``
  passes on the filled core, 11 of 11 items, 347 s.

Chip DRC after the fix
----------------------

- Run: ``signoff run signoff/gunnlod.toml --only drc --out build/so_chip_drc``,
  4,286 s, on ``build/chip/final.gds`` with the filled core. 863 KLayout
  rules and the density rules ran; one rule fails:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 4286 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1883.69, 1984.58) in gunnlod, ...
            note: not counted: 730 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

- Density, with the core's own fill counted (chip area 6,150,400 um2):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Layer
     - Release 1.0
     - Core fill
     - Kit's limits
   * - Activ
     - 37.05%
     - 37.05%
     - 35 to 55%
   * - GatPoly
     - 16.22%
     - 16.22%
     - at least 15%
   * - Metal1
     - 36.36%
     - 42.80%
     - 35 to 60%
   * - Metal2
     - 36.61%
     - 38.74%
     - 35 to 60%
   * - Metal3
     - 50.47%
     - 53.30%
     - 35 to 60%
   * - Metal4
     - 53.62%
     - 57.50%
     - 35 to 60%
   * - Metal5
     - 49.47%
     - 57.14%
     - 35 to 60%
   * - TopMetal1
     - 31.84%
     - 31.87%
     - 25 to 70%
   * - TopMetal2
     - 32.98%
     - 32.98%
     - 25 to 70%

- The density deck writes 0 markers, local windows included.

- The core has no passed run of its own for this GDS, so sign-off checks
  it flat inside the chip. The checked copy then holds the core's shapes
  whole: inside the core's outline every layer's area equals the delivered
  GDS (Metal1 766,004.5 um2, Via1 39,871.4 um2, Metal5 fill
  1,299,956.0 um2, and so on).
- Inside the core's outline the main rules write 8,192 markers of one
  class, and none of M2.a, M2.b or M2.d to M5.d:

.. list-table::
   :header-rows: 1
   :widths: 18 8 36 38

   * - Rule
     - Markers
     - Example marker (um)
     - Shape there in the delivered GDS
   * - metal1_pin_Offgrid
     - 8,192
     - (1883.689, 1984.58)
     - Metal1 pin (8/2) (1883.689, 1984.580) to (1884.289, 1985.180) of the
       kit cell ``RM_IHPSG13_1P_BLDRV`` inside bank SRAM ``u_banks``

- All 8,192 lie inside the SRAMs: 6,144 in the eight
  ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and 2,048 in the two
  ``RM_IHPSG13_1P_512x64_c2_bm_bist``, four edges a shape.
- The kit's own SRAM layouts hold them: 192 of the 8,338 Metal1 pin shapes
  of the 256x48 layout and 256 of the 11,995 of the 512x64 layout have an
  edge off the 5 nm grid (read from the kit's GDS files).
- Cause: the kit's SRAMs are black boxes at the core, whose run notes them
  as not checked inside. Flattened into the chip through a core with no
  passed run, they are checked inside.
- Finding: tool. The markers are in the kit's SRAM layouts, which the
  project does not draw. No layout change follows from them.
- Outside the core's outline the run writes only the 730 Pad.fR markers of
  the kit's bond pad against its I/O cells, as in release 1.0.
- Every other main rule, the extra rules and the density rules write 0
  markers inside the core's outline with the core's fill, its wires and
  the chip's shapes beside them.

Fill in the parasitics
----------------------

- The flow's extraction (``extract_parasitics`` in the router) reads the fill.
  The core's timing views (``flow/core/views.tcl``) and the hand-off SPEF
  (``flow/handoff/spef.tcl``) read ``final.odb``, so they carry it.
- Sign-off's extraction does not read fill. Sign-off reads ``final.def``
  with its 317,787 fills, yet its SPEF is the release's to the digit
  (302.7676 pF of net capacitance at each corner). OpenROAD's
  ``extract_parasitics`` on the same DEF gives 302.7676 pF with and without
  the fill (scratch run ``build/scratch/or_fill_rc.log``). The flat timing
  (``make checks-flat-timing``) reads sign-off's SPEF and leaves the fill out
  the same way.
- Run: ``signoff run signoff/gunnlod_core.toml --only parasitics,slack --out build/so_core_timing``
  passes on the filled core: setup +1.648 ns, hold +0.074 ns, as in
  release 1.0.
- Effect of the fill, measured with the router's extraction on the filled
  ``final.odb``: each corner's views, the func constraints, propagated
  clocks, no derate, extracted with the fill and again with every fill
  deleted (``build/scratch/fill_rc.tcl``, logs ``build/scratch/rc_*.log``).
- Net capacitance: 314.48 pF without fill, 338.15 pF with it (+7.5%).
- Worst slack by path group, slow corner (setup) and fast corner (hold):

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 12 12 12

   * - Check
     - Group
     - Worst endpoint
     - Without fill (ns)
     - With fill (ns)
     - Change (ns)
   * - setup
     - lk0_clk
     - ``u_lrx0/beat_d[4]`` D
     - 1.6171
     - 1.6314
     - +0.0143
   * - setup
     - core_clk
     - ``u_sbuf/gen_memory[1].hit[30]`` D
     - 1.9246
     - 1.9456
     - +0.0210
   * - setup
     - out_clk
     - ``out_d[6]``
     - 2.0559
     - 2.0236
     - -0.0323
   * - setup
     - recovery
     - ``u_banks/bank_regs[3].capture[*]`` RESET_B
     - 2.3193
     - 2.1879
     - -0.1314
   * - setup
     - host_clk
     - ``u_framer/link_data[11]`` D
     - 5.8483
     - 5.7438
     - -0.1045
   * - setup
     - ring_clk
     - ``u_ring/shift_register[0]`` D
     - 43.7254
     - 43.5818
     - -0.1436
   * - hold
     - core_clk
     - ``u_merge/wr_data[38]`` SCD
     - 0.0710
     - 0.0718
     - +0.0008
   * - hold
     - lk0_clk
     - ``u_lrx0/u_fifo/storage[1][7]`` SCD
     - 0.1669
     - 0.1662
     - -0.0007
   * - hold
     - out_clk
     - ``out_d[8]``
     - 0.4278
     - 0.4357
     - +0.0079

- The worst setup and hold paths gain 0.014 ns and 0.001 ns with the fill.
  The largest loss is 0.144 ns, on paths with 2.19 ns or more of slack.
  The largest hold loss is 0.0007 ns.

Not checked
-----------

- The fill's effect in sign-off's own slack and in the flat timing, whose
  extraction leaves fill out. The router's figures above stand in.
- The chip's whole sign-off on the filled core.
- A chip run with the core as a passed black box: the core's drc fails on
  AFil.g, TM1.c and TM2.c, so no such run exists.
