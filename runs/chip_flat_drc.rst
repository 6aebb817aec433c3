Flat chip DRC of release 1.1
============================

The chip's sign-off (``signoff/gunnlod.toml``) takes the hardened core as a
passed black box: a macro of the project's own whose GDS has a passed drc and
lvs run is not checked inside, and the chip's checked copy keeps only part of
the core's shapes. The sign-off variant ``gunnlod-flat`` checks the chip's
DRC with the core's layout whole inside the chip. This record gives its run
on release 1.1's released chip GDS.

Configuration
-------------

- ``signoff/gunnlod_flat.toml``: ``include = "signoff/gunnlod.toml"`` (the
  chip's configuration and its locked limits), ``name = "gunnlod-$variant"``
  with ``variant = "flat"``. Nothing else: the same decks, density rules and
  extra rules.
- ``make signoff-chip-flat`` (``flow/flat.mk``), with ``FLAT_CHIP`` (folder
  of the chip's ``final.gds`` and ``final.def``, default ``build/chip``),
  ``FLAT_VIEWS`` (the core's views, default ``build/core/views``) and
  ``FLAT_DIR`` (the run's folder, default ``build/chip_flat``):

  - copies the core's LEF and Liberty views to ``FLAT_DIR/views``;
  - writes ``FLAT_DIR/views/gunnlod_core.gds`` with
    ``scripts/flat_core_gds.py``: the core's GDS with the BGNLIB record's two
    dates set to the time of the copy, 6 bytes differing, every shape, cell
    and name the core's own;
  - runs ``signoff run signoff/gunnlod_flat.toml -D chip=FLAT_CHIP
    -D views=FLAT_DIR/views --only drc --out FLAT_DIR/so_drc``;
  - stops unless the run's drc notes leave ``gunnlod_core`` out of the black
    boxes (``scripts/flat_drc_core.py``).

- Why the copy: sign-off finds the core's passed run by the GDS file's
  content. A byte copy under another folder is still found. Test with
  ``--only levels`` and a copy of release 1.1's passed core report in
  ``build/signoff/gunnlod_core``, as ``make signoff`` leaves it:

  - byte copy of the core's views (``-D views=`` another folder):
    ``pass gunnlod_core: build/signoff/gunnlod_core/report.json says PASS``;
  - copy with its own library date: ``fail gunnlod_core: no run of its own
    has judged this GDS``.

- A second ``[[macro]]`` entry ``gunnlod_core`` with ``report =`` in the
  variant is read as a macro of its own and fails (``there is no file (no lef
  given)``); ``[vars] views`` in the variant is refused (``vars.views is
  already set, to another value, by an included file``). Neither is used.

Run
---

- Command, from the worktree at commit 5e2ee20, build folder
  ``build/release11b`` holding byte copies of release 1.1's
  ``chip/final.gds`` (sha256 ``949e33ae170c616a``), ``chip/final.def``
  (``9f097a07a6d0a0cc``) and ``core/views`` (``gunnlod_core.gds``
  ``ed7e737033666fda``):

  .. code-block:: text

     make signoff-chip-flat FLAT_CHIP=build/release11b/chip FLAT_VIEWS=build/release11b/core/views

- 2026-12-24, started 16:30:55 UTC; wall time 1:08:21 (4,101 s), drc
  4,096 s; peak resident memory of one KLayout deck 9.0 GB.
  ``build/signoff/gunnlod_core/report.json`` held a copy of release 1.1's
  passed core run on the same core GDS.
- Verdict lines:

  .. code-block:: text

     FAIL  drc          3 of 4 items passed, 4096 s
     SIGNOFF FAIL gunnlod-flat (not signed off): 0 passed; failed: drc; not run: lock, design, ...

- Items (``report.json``): ``gds/wires`` pass (0 shapes of the database
  missing from the GDS), ``gds/cells`` pass (0 cells differ), ``deck`` pass
  (863 KLayout rules, density), ``rule/metal1_pin_Offgrid`` fail, 8,192
  markers, the first at (1883.69, 1984.58).
- Notes: black boxes, not checked inside: ``bondpad_70x70`` and the kit's
  pad-ring cells, nothing else; not counted: 730 Pad.fR markers where a
  bond pad meets its I/O cell.
- ``scripts/flat_drc_core.py`` on the run's report: ``flat_drc_core: PASS
  ... gunnlod_core checked inside the chip``. On release 1.1's chip sign-off
  report it fails: ``gunnlod_core was a black box: black boxes, not checked
  inside: gunnlod_core (passed in .../signoff/gunnlod_core/report.json)``,
  exit 1.
- ``signoff/pending`` had no ``gunnlod-flat`` row when the run started. The
  row ``gunnlod-flat:drc:rule/metal1_pin_Offgrid`` was added from this
  run's markers.

Second run, with the pending row
--------------------------------

- Command: the same, with ``FLAT_DIR=build/chip_flat_r2``, at commit
  e45b404 (the pending row in place), started 17:50:23 UTC.
- Ended with no verdict at 18:38:46 UTC, make ``Error 143``: the decks'
  KLayout processes (back, front, extra3) stopped on ``ERROR:
  SignalException: SIGTERM in Executable::execute``, from outside the run,
  as another sign-off job started on the machine.
- Not repeated. The verdict of ``gunnlod-flat`` with its pending row, and
  ``make signoff-chip-flat`` passing to its last step, are not seen.

The core was checked flat
-------------------------

- Layer areas inside the core's outline (401.28, 399.00) to (2076.96,
  2077.32) um, delivered GDS against the run's checked copy
  (``drc/checked.gds``), from ``scripts/flat_drc_record.py areas``:
  36 layer and datatype pairs, 0 differ. Among them:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20

   * - Layer
     - Delivered (um2)
     - Flat run's copy (um2)
     - Chip sign-off's copy (um2)
   * - Activ
     - 919,273.1
     - 919,273.1
     - 0
   * - Metal1
     - 772,011.2
     - 772,011.2
     - 0
   * - Metal1 pin
     - 282,613.2
     - 282,613.2
     - 0
   * - Metal1 fill
     - 460,329.0
     - 460,329.0
     - 0
   * - Via1
     - 40,002.3
     - 40,002.3
     - 0
   * - Metal2
     - 448,633.6
     - 448,633.6
     - 1.8
   * - Via2
     - 26,540.0
     - 26,540.0
     - 0
   * - Metal3
     - 524,556.9
     - 524,556.9
     - 61.4
   * - Via3
     - 18,151.8
     - 18,151.8
     - 0
   * - Metal4
     - 516,185.0
     - 516,185.0
     - 10.7
   * - Via4
     - 5,338.6
     - 5,338.6
     - 0
   * - Metal5
     - 203,023.7
     - 203,023.7
     - 0
   * - Metal5 fill
     - 1,207,144.0
     - 1,207,144.0
     - 0
   * - TopVia1
     - 2,669.5
     - 2,669.5
     - 0
   * - TopMetal1
     - 308,924.4
     - 308,924.4
     - 176,619.4
   * - TopVia2
     - 3,920.4
     - 3,920.4
     - 3,920.4
   * - TopMetal2
     - 723,000.4
     - 723,000.4
     - 723,000.4

- Chip sign-off's copy: ``drc/checked.gds`` of release 1.1's chip sign-off
  (``signoff/gunnlod`` of the release build), the core a black box. 31 of
  the 36 pairs differ; it holds none of the core's devices, vias or fill.
  That run judged a chip GDS of sha256 ``a9fa0bffafd8e1a9`` (its report's
  inputs); the delivered file here is the hand-off's ``949e33ae170c616a``.
- All figures: ``runs/chip_flat_drc_figures.txt``.

Markers
-------

From ``scripts/flat_drc_record.py markers`` on the run's ten marker files
(``drc/*.lyrdb``); a marker counts inside the core by the centre of its box.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - Rule
     - Outside the core
     - Inside the core
     - Counted by sign-off
     - Where
   * - metal1_pin_Offgrid
     - 0
     - 8,192
     - yes
     - all in the kit's SRAMs: 768 in each of the eight
       ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 1,024 in each of the two
       ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - Pad.fR_M2
     - 431
     - 0
     - no
     - bond pad against its I/O cell, e.g. (2333, 1788.61) to (2337, 1791.02)
   * - Pad.fR_M3, M4, M5, TM1
     - 55 each
     - 0
     - no
     - the same, e.g. (363, 143) to (433, 147)
   * - Pad.fR_TM2
     - 79
     - 0
     - no
     - the same
   * - every other rule, the extra rules, density, wells
     - 0
     - 0
     - yes
     -

- 8,922 markers in all; 8,192 inside the core's outline, every one inside a
  kit SRAM. No other rule writes a marker inside the core's outline: the
  chip's supply vias onto the core's TopMetal1, the wires at its pins, its
  fill and the chip fill beside it are clean against the core's whole
  layout.
- The metal1_pin_Offgrid markers are points, one at each corner of a Metal1
  pin shape (8/2). Examples: (1883.689, 1984.58), (1883.689, 1985.18),
  (1884.289, 1985.18), corners of the pin (1883.689, 1984.580) to
  (1884.289, 1985.180) um in the 256x48 SRAM at (1289.280, 1950.755);
  (881.911, 721.5), (881.911, 722.1), (882.511, 722.1) in the 512x64 SRAM at
  (846.720, 687.675).
- The kit's layouts hold them. ``scripts/kit_sram_offgrid.py`` on the GDS
  files that the core streams (``$FLOW_HOME/platforms/ihp-sg13g2/gds``) and
  on the kit's own (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds``), the
  same counts in both:

  - ``RM_IHPSG13_1P_256x48_c2_bm_bist``: 192 of 8,338 Metal1 pin shapes off
    the 5 nm grid, 768 corners; 8 instances, 6,144 markers;
  - ``RM_IHPSG13_1P_512x64_c2_bm_bist``: 256 of 11,995, 1,024 corners;
    2 instances, 2,048 markers;
  - the first such shape of each lies in the kit's cell
    ``RM_IHPSG13_1P_BLDRV``, (325.271, 33.6) to (325.871, 34.2) um and
    (423.351, 33.6) to (423.951, 34.2) um in the SRAM's own coordinates.

- Cause: the core's sign-off and the chip's take the kit's SRAMs as black
  boxes; through the flat core this variant checks them inside. The project
  draws none of these shapes.
- Open item: ``signoff/pending`` row ``gunnlod-flat:drc:rule/metal1_pin_Offgrid``.

Own checks seen to fail
-----------------------

- ``scripts/flat_core_gds.py build/release11b/chip/final.def`` with a
  scratch output file:
  ``first record is 0x52, not HEADER``, exit 1.
- ``scripts/flat_drc_core.py`` on release 1.1's chip sign-off report: exit 1
  (above).
- ``scripts/kit_sram_offgrid.py`` on ``bondpad_70x70.gds``: ``no layer 8/2``,
  exit 1; with ``--grid 1`` on the 256x48 layout: 0 of 8,338.
- ``scripts/flat_drc_record.py markers`` on a folder without marker files:
  ``no *.lyrdb``, exit 1; ``areas`` on the chip sign-off's black-box copy:
  31 layers differ (above).

Not checked
-----------

- The ECO's chip GDS: run ``make signoff-chip-flat`` with its ``FLAT_CHIP``,
  ``FLAT_VIEWS`` and a ``FLAT_DIR`` of its own once it is built.
- Whether the chip GDS that release 1.1's chip sign-off judged (sha256
  ``a9fa0bffafd8e1a9``, def ``255498ff976c5a7b``) and the hand-off's
  (``949e33ae170c616a``, def ``9f097a07a6d0a0cc``) differ in more than their
  dates: the first is no longer in the release build. This run judges the
  hand-off's file.
