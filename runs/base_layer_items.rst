Items for the next base-layer release
=====================================

Release 1.2 changes metal and via layers only. The three items below need a
change of cells, placement or Activ, and wait for the next base-layer
release. Runs of 2026-12-24 with the scripts as committed with this record,
on the build folder of release 1.1's release run (``build`` below, commit
00bb808).

Decap cells and rule M1.b
-------------------------

- The core's fill stage places plain fill cells only
  (``flow/core/finish.tcl``, ``flow/core/backend.mk``, the flow document's
  fill row), on the statement that the kit's decap cells break rule M1.b.
- No run behind that statement is recorded in the repository, its history or
  the release build. It comes from sign-off's documentation (``signoff help
  decks``: "On IHP, decap cells can break M1.b: use plain fill cells").
- The kit's DRC deck (``run_drc.py``, main and extra rules, ``--no_density``)
  on small blocks of the kit's cells, written by ``scripts/decap_rows.py``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Block
     - Command
     - Result
   * - 2 rail-sharing rows (N, FS): ``decap_8``, ``decap_8``, ``decap_4``,
       ``decap_4``, ``inv_1``, ``decap_8``, abutted (12 cells)
     - ``scripts/decap_rows.py rows.gds rows``
     - 0 markers, ``KLayout DRC Check Passed`` (M1.b run)
   * - ``decap_8`` between each of 17 cell types (logic, flip-flops, ties,
       decaps, fill, delay, clock gate), both sides, in N, FN, FS and S, 34
       rows (170 cells)
     - ``scripts/decap_rows.py neighbours.gds neighbours``
     - 0 markers, ``KLayout DRC Check Passed``
   * - bad input: the first block with 0.05 um between cells
     - ``scripts/decap_rows.py gap.gds rows sg13g2_decap_8 0.05``
     - 25 M1.b and 17 Act.b markers, ``KLayout DRC Check Failed``, exit 1

- The deck as run: ``python3
  $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
  --path=BLOCK.gds --topcell=decap_rows --run_dir=DIR --no_density --mp=1``;
  about 45 s a block.
- So M1.b is not broken by the decap cells on these blocks. The statement
  stays unshown on a placed core: a core with decap cells in its fill stage,
  through the core's sign-off DRC, is the next base-layer release's run.

Guides after incremental placement
----------------------------------

- The placement stage releases its guides after global placement, and an
  incremental global placement spreads the cells from there. The ring and
  station groups leave their boxes.
- ``python3 scripts/guide_drift.py build/core/place.def`` (and
  ``final.def``, the same figures but the ring unit's median) on release
  1.1's build; the boxes are
  those of the placement log (``guides: ring 268 cells in (372, 490) to
  (529, 620) um``, ``guides: station 366 cells in (798, 1001) to (878, 1163)
  um``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Group
     - Cells
     - Median (um)
     - Box (um)
     - Outside the box
   * - ring shift register (``u_ring/shift_register*``)
     - 128
     - (507, 646)
     - (372, 490) to (529, 620)
     - 124 (97%)
   * - ring unit (``u_ring/``)
     - 586
     - (519, 663) in ``place.def``; (520, 665) in ``final.def``
     - (372, 490) to (529, 620)
     - 577 (98%)
   * - station registers (``u_banks/rd_data*``)
     - 49
     - (808, 1183)
     - (798, 1001) to (878, 1163)
     - 44 (90%)

- The ring unit's median stands 43 um above its box (its shift register's
  26 um), the station's 20 um above its box. Release 1.1 meets timing with them there (core setup
  +1.572 ns); the specification's physical plan gives the medians (808,
  1183) and (519, 663) um.
- The script stops on a DEF with no placed components (``guide_drift: no
  units or placed components``, exit 1, on a DEF cut after its header).
- Fix for the next base-layer release: keep the ring and station groups
  bounded through the incremental pass, and hold each guide's median inside
  its box by a check of the placement stage.

Activ fill in the SRAM halos and the block margin (AFil.g)
----------------------------------------------------------

- Activ density of the block 32.69% against at least 35% (AFil.g), release
  1.1's ``make signoff-core-density`` (``Activ Density % = 32.69%`` in its
  density log); a pending row of the density variant.
- ``$PYTHON_EXE scripts/activ_room.py build/core/final.def 10 32.69`` on
  release 1.1's build:

  - block 2,812,327 um2; rows 1,756,889 um2; 10 SRAMs 867,004 um2;
  - free of rows and SRAMs 188,434 um2: SRAM halos (10 um, inside the core
    area) 117,619 um2, block margin 50,883 um2, the rest 19,932 um2;
  - AFil.g needs 64,965 um2 more Activ (2.31% of the block); at the chip's
    Activ pattern (4.6 um squares on a 9.6 x 5.4 um step, 40.8%) that is
    159,158 um2 of fill area, against 168,502 um2 of halos and margin
    before any clearance to cells and SRAMs.
  - The script stops on a DEF with no rows or SRAMs (``activ_room: no die
    area, rows or SRAMs``, exit 1).

- Activ fill is a base layer, which a metal-only release does not change.
  Fix for the next base-layer release: draw Activ (and GatPoly) fill in the
  SRAM halos and the block margin at the core's fill step, and re-run
  ``make signoff-core-density``; the chip's density run passes Activ over the
  die today.
