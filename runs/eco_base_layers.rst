Release 1.2: base layers of the ECO's GDS
=========================================

Release 1.2 is a metal-only ECO. Only Metal1 to TopMetal2 and their vias,
with their fill, pins and labels, may differ between release 1.1's GDS and
the ECO's. ``[frozen]`` compares the databases; this record compares the
streamed GDS files, core and chip, after the chip's merge, seal ring and
fill are redone.

Check
-----

- Script: ``scripts/gds_base_compare.py RELEASE_GDS ECO_GDS``, run with
  ``$PYTHON_EXE`` (``klayout.db``).
- Make: ``eco-base-layers`` in ``eco/base.mk``. Defaults: core
  ``build/core/final.gds`` against ``build/eco/core/final.gds``, chip
  ``build/chip/final.gds`` against ``build/eco/chip/final.gds``.
  ``RELEASE_GDS`` and ``ECO_GDS`` take lists of equal length, paired in
  order. Every pair runs; the target fails when one pair fails. Reports:
  ``build/eco/base/<n>_<level>.rpt`` (``ECO_BASE_DIR``).
- Metal and via layers: read at run time from the kit's stream map
  ``ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map``, and checked against the
  kit's ``sg13g2.lyp``: each of the 13 names has one layer number, and no
  other layer of the properties uses it. Read: Metal1 8, Via1 19, Metal2 10,
  Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67, TopVia1 125,
  TopMetal1 126, TopVia2 133, TopMetal2 134. Every datatype of these numbers
  is skipped (drawing, pin, filler, text, res).
- Base layers: every other layer/datatype in either file, among them Activ
  1/0 and 1/22, GatPoly 5/0 and 5/22, Cont 6/0, NWell 31/0, pSD 14/0,
  ThickGateOx 44/0, EdgeSeal 39/0 and 39/4, Passiv 9/0, dfpad 41/0, TEXT
  63/0, prBoundary 189/4.
- Compared, by cell name: the top cells; each cell's own base shapes per
  layer/datatype (SHA-256 of the sorted shapes: polygons, boxes and paths
  as polygons, texts with string, transformation and size); each cell's
  instances of cells that hold a base shape anywhere below them (cell name,
  rotation, mirror, magnification, displacement in database units, array
  vectors and counts), as multisets. Instances of cells with metal and vias
  only (vias, metal fill) are skipped.
- A base cell added, removed, renamed, moved or arrayed differently is a
  difference, even where a flat XOR would show none. No flat XOR is run.
- Information, not judged: flat shape counts per layer in both files; the
  cells whose own metal/via shapes or metal/via-only instances differ.
- Exit status: 0 every base layer identical; 1 a difference, the first 40
  lines listed; 2 the comparison cannot run (missing file, map without one
  of the 13 names, unequal database units, a crash).

Runs
----

Script and fragment at commit d73e591 (the 17:20 run: commit 42a631c, same
comparison without the metal/via information line). Machine: one process.

Paths under ``build`` are those of the build folder in which the day's ECO
stage ran, and ``REL`` is the build folder of release 1.1's release run.

Identical files (2026-12-24, 17:23 UTC)::

    make -f Makefile -f eco/base.mk eco-base-layers ECO_BASE_DIR=build/base_identical \
        RELEASE_GDS="build/core/final.gds build/chip/final.gds" \
        ECO_GDS="$REL/core/final.gds $REL/chip/final.gds"

- Files: two copies of release 1.1's GDS, byte-identical (MD5 core
  ``58ed3f56...``, chip ``6d32ef81...``).
- Core: ``PASS: every base layer identical (18.7 s)``; 216 cells, 133,756
  instances, 10 base layers; ``metal/via content changed: 0 cells``.
- Chip: ``PASS: every base layer identical (25.1 s)``; 245 cells, 134,280
  instances, 20 base layers; ``metal/via content changed: 0 cells``.
- ``eco-base-layers: PASS, 2 pairs``; exit 0; wall 44.3 s, 411 MB.

Fault inputs (2026-12-24, 17:21 UTC), copies of release 1.1's core GDS
under ``build/base_fault``:

- ``core_inst_shift.gds``, one cell instance moved 0.005 um::

    $PYTHON_EXE -c '
    import klayout.db as db
    ly = db.Layout(); ly.read("build/core/final.gds"); top = ly.top_cell()
    inst = next(i for i in top.each_inst() if i.cell.name == "sg13g2_sdfrbpq_1")
    print("core_inst_shift:", inst.cell.name, "at", inst.trans, "moved 0.005 um in x")
    inst.transform(db.Trans(5, 0))
    ly.write("build/base_fault/core_inst_shift.gds")'

  Printed: ``sg13g2_sdfrbpq_1 at m0 827040,1202040 moved 0.005 um in x``.
- ``core_activ_move.gds``, one Activ shape moved 0.005 um::

    $PYTHON_EXE -c '
    import klayout.db as db
    ly = db.Layout(); ly.read("build/core/final.gds")
    cell = ly.cell("sg13g2_inv_1"); shapes = cell.shapes(ly.layer(1, 0))
    shape = next(iter(shapes.each()))
    print("core_activ_move: sg13g2_inv_1 Activ 1/0", shape.polygon, "moved 0.005 um in y")
    shape.transform(db.Trans(0, 5))
    ly.write("build/base_fault/core_activ_move.gds")'

- ``core_metal_move.gds``, metal only (must pass): one Metal2 10/0 shape of
  the top cell at (575.900, 758.420) um and one ``VIA_Via1_YY`` instance at
  (1250.880, 916.440) um moved 0.005 um in x, by the same kind of command.

Fault run (2026-12-24, 17:24 UTC)::

    C=build/core/final.gds
    make -f Makefile -f eco/base.mk eco-base-layers ECO_BASE_DIR=build/base_fault/reports \
        RELEASE_GDS="$C $C $C" ECO_GDS="build/base_fault/core_inst_shift.gds \
        build/base_fault/core_activ_move.gds build/base_fault/core_metal_move.gds"

Result lines::

    core_inst_shift:
    difference: cell gunnlod_core instances of base cells: 133013 release, 133013 eco; 1 only in release, 1 only in eco
    difference:   only in release: sg13g2_sdfrbpq_1 m0 *1 827040,1202040
    difference:   only in eco: sg13g2_sdfrbpq_1 m0 *1 827045,1202040
    FAIL: base layers differ (1 differences, 14.8 s)
    core_activ_move:
    difference: cell sg13g2_inv_1 layer Activ.drawing 1/0: 4 shapes release, 4 eco; 1 only in release, 1 only in eco
    difference:   only in release: P (0,3630;0,3930;1440,3930;1440,3630)
    difference:   only in eco: P (0,3635;0,3935;1440,3935;1440,3635)
    FAIL: base layers differ (1 differences, 17.4 s)
    core_metal_move:
    metal/via content changed (information): 1 cells: gunnlod_core
    PASS: every base layer identical (7.4 s)
    eco-base-layers: FAIL, 2 of 3 pairs differ or could not be compared

- Exit: script 1, 1, 0; make 2 (``Error 1`` on ``eco-base-layers``);
  wall 40.4 s.
- Cannot run: ``--map /dev/null`` gives ``FAIL: cannot compare: /dev/null:
  Metal1 has layer numbers [], expected one``, exit 2; a missing ECO file
  gives ``FAIL: cannot compare: eco GDS build/base_fault/missing.gds does
  not exist``, exit 2; through make, ``No rule to make target``.

Release 1.1 against the ECO
---------------------------

Release 1.1: ``build/core/final.gds`` (2026-12-24 12:53 UTC, 72,797,426
bytes) and ``build/chip/final.gds`` (14:29 UTC, 117,041,026 bytes),
byte-identical to those in ``REL``. ECO files from the ECO stage's runs of
the day in ``build/eco``; each file was unchanged (MD5) from before to after
its run.

===================  ============================  =========================  ======
run (UTC)            ECO file                      result                     time
===================  ============================  =========================  ======
17:20, core          ``eco/core/final.gds`` 16:56  PASS, 10 base layers       6.3 s
                     (72,560,206 bytes)
17:24, core          ``eco/core/final.gds`` 17:21  PASS, 10 base layers       8.4 s
                     (72,467,502 bytes,
                     ``f60b657a...``)
17:24, chip          ``eco/chip/final.gds`` 17:07  PASS, 20 base layers       13.0 s
                     (116,803,806 bytes,
                     ``58a3335f...``), on the
                     16:56 core
17:29, core          ``eco/core/final.gds`` 17:21  PASS, 10 base layers       10.4 s
17:29, chip          ``eco/chip/final.gds`` 17:26  PASS, 20 base layers       15.7 s
                     (116,711,102 bytes,
                     ``03ab9337...``), on the
                     17:21 core
===================  ============================  =========================  ======

Last run (2026-12-24, 17:29 UTC, commit d73e591, wall 26.7 s, 407 MB)::

    B=build
    make -f Makefile -f eco/base.mk eco-base-layers ECO_BASE_DIR=build/base_real2 \
        RELEASE_GDS="$B/core/final.gds $B/chip/final.gds" \
        ECO_GDS="$B/eco/core/final.gds $B/eco/chip/final.gds"

- Core: 216 cells, 133,756 instances of base cells in each file, 10 base
  layers; metal/via-only instances 355,267 release, 355,362 ECO;
  ``metal/via content changed (information): 1 cells: gunnlod_core``;
  ``PASS: every base layer identical (10.4 s)``.
- Chip: 245 cells, 134,280 instances of base cells in each file, 20 base
  layers (Activ 1/22 and GatPoly 5/22 fill 18,939 shapes each in both);
  metal/via-only instances 379,651 release, 379,746 ECO;
  ``metal/via content changed (information): 1 cells: gunnlod_core``;
  ``PASS: every base layer identical (15.7 s)``.
- ``eco-base-layers: PASS, 2 pairs, every base layer identical``; exit 0.

Metal and via layers, flat shape counts, core (information, 17:29 run;
the chip's changes are the same, all in ``gunnlod_core``):

==================  ==========  ==========  =======
layer               release     ECO         change
==================  ==========  ==========  =======
Metal1 8/0          5,053,992   5,054,001   +9
Metal1 fill 8/22    90,293      88,138      -2,155
Via1 19/0           1,927,612   1,927,621   +9
Metal2 10/0         2,463,745   2,463,797   +52
Metal2 fill 10/22   48,646      47,960      -686
Via2 29/0           975,116     975,136     +20
Metal3 30/0         1,046,394   1,046,467   +73
Metal3 fill 30/22   41,727      41,090      -637
Via3 49/0           502,820     502,842     +22
Metal4 50/0         145,286     145,393     +107
Metal4 fill 50/22   54,466      53,315      -1,151
Via4 66/0           147,884     147,918     +34
Metal5 67/0         47,388      47,505      +117
Metal5 fill 67/22   72,255      71,437      -818
TopVia1 125/0       15,133      15,143      +10
TopMetal1 126/0     9,067       9,083       +16
==================  ==========  ==========  =======

Pins, texts and the res datatypes of the metals, and TopVia2 and TopMetal2
at the chip, are unchanged.

Open
----

- ``eco-base-layers`` is not yet a step of ``make signoff``: the Makefile
  includes ``eco/base.mk`` after ``eco/eco.mk``, and the target follows
  ``eco-chip-gds``.
- Metal and via changes are listed by layer and by cell; the check does
  not fail on a metal change outside the core.
