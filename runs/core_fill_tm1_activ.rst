TopMetal1 and Activ fill in the core
====================================

The core can draw TopMetal1 fill in its finish stage and Activ fill in its
GDS stage, as two switches of ``flow/core/fill.mk`` (``CORE_FILL_TOPMETAL1``
and ``CORE_FILL_ACTIV``, both 0 by default). The mission's core keeps both
off, since its base layers are frozen. A new layout turns both on from its
first route. This record shows that the mission's core builds as before with
the switches off, and measures both fills on a copy of the release 1.2 core.

All runs on 2026-12-25, branch ``r13-fill``, on the release 1.2 build
(``build/core``, routed by release 1.1's scripts). Scripts as of commit
79345da. The make file's rewrite that followed left every stamp of both
folders unchanged, and the stream script's last edit streamed the same GDS
(sha256 with the GDS dates zeroed ``374e7233...b7b902`` before and after).

Mission core with the switches off
----------------------------------

The switches stay out of ``flow/core/backend.mk``, whose content every
back-end stamp holds. ``flow/core/finish.tcl`` changed, so the final stage
reruns, and ``flow/core/gds.py`` did not, so the GDS stage reruns only if
the DEF differs. ``make core-gds`` in ``build/core``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File or stamp
     - Before (release 1.2 build)
     - After ``make core-gds``
   * - ``final.def``
     - ``8aa1de73...6b7fee``
     - the same
   * - ``final.odb``
     - ``022aef6d...a2a7d8``
     - the same
   * - ``final.gds``
     - ``a72ada40...2809ea``
     - the same, not rewritten
   * - ``stamp/cts``, ``stamp/route``
     - release 1.2's
     - unchanged (``cmp`` with a copy taken before)
   * - ``stamp/gds``, ``stamp/views``
     - release 1.2's
     - unchanged, stages not run

Only the final stage ran (``stamp: final changed``, 3 s). Note that
``final.def`` is rewritten with the same content, so the picture of the
routed core (``doc/images/core_final.png``), which make judges by date, is
drawn again at the next ``make core-backend``.

The chip's fill stage now takes its fill cells and grid fill from
``flow/device_fill.py``, which the core's GDS stage shares. Run on the
release 1.2 chip's ``sealed.gds`` into ``build/filltest/chipfill``, it gave
the same layout as the chip's ``final.gds``: KLayout's ``LayoutDiff`` found
them identical, the shape counts of every layer agree (Activ fill 18,939,
for example), and the sha256 of both files with their GDS dates zeroed is
``b4bdd31d...c38834``. The file's own sha256 differs by those dates, so the
chip's fill stage, which make judges by date, runs again at the next build.

Fill on a copy of the core
--------------------------

``build/filltest/core`` is a copy of ``build/core``. The final and GDS
stages ran on it with::

    make CORE=build/filltest/core CORE_FILL_TOPMETAL1=1 CORE_FILL_ACTIV=1 \
        -o build/filltest/core/route.odb build/filltest/core/final.gds

``-o`` keeps the copied route, whose stamps name ``build/core``. From the
logs::

    finish: TopMetal1 fill 622002 um2, 22.1% of the block
    finish: 315312 fill shapes
    stream_fill: 7925 TopMetal1 fill boxes taken from build/filltest/core/final.def (1 s)
    stream_fill: 133013 cells, 140880 um2 free of cells (10 s)
    stream_fill: Activ fill, 3188 squares, 79700 um2, 2.83% of the block (10 s)

The Activ fill takes 57% of the 140,880 um2 that lie 1.1 um or more from
every cell: the SRAM halos, the block margin and the channels without rows.
The Metal1 to Metal5 fill has the mission's count (307,387 shapes) and area
on every layer.

Density and DRC
---------------

Density variant:
``signoff run signoff/gunnlod_core_density.toml --only drc -D core=build/filltest/core --out build/filltest/density``.
Core's sign-off DRC, main and extra rules:
``signoff run signoff/gunnlod_core.toml --only drc -D core=build/filltest/core --out build/filltest/drc``.
The figures before are release 1.1's density run (``runs/signoff_core_density.txt``),
whose core has the same base layers and TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rule
     - Before
     - With both fills
     - Bar
   * - AFil.g, Activ
     - 32.58%
     - 35.52%
     - at least 35%
   * - GFil.g, GatPoly
     - pass
     - 22.72%
     - at least 15%
   * - TM1.c, TopMetal1
     - 10.62%
     - 33.10%
     - 25% to 70%
   * - TM2.c, TopMetal2
     - 0.00%
     - 0.00%
     - at least 25%
   * - Metal1 to Metal5
     - pass
     - 38.6% to 50.1%
     - 35% to 60%

Both runs took the copy's GDS through the kit's 862 KLayout rules, the SRAMs
as black boxes, and both found every shape of the database in the GDS. The
core's sign-off DRC passed with no marker::

    PASS  drc          3 of 3 items passed, 2976 s

The density variant's only marker is TM2.c. AFil.g and TM1.c no longer
fail, so sign-off flags their pending rows, which is its whole reason for
the verdict::

    FAIL  drc          3 of 6 items passed, 2966 s
            fail pending/rule/AFil.g: nothing fails under the pending row gunnlod_core_density:drc:rule/AFil.g: remove the row
            fail pending/rule/TM1.c: nothing fails under the pending row gunnlod_core_density:drc:rule/TM1.c: remove the row
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (837.84, 839.16) in gunnlod_core

The rows stay, because they stand for the mission's core, which keeps both
fills off and still misses both rules. A derivative's density variant that
turns both fills on needs the TM2.c row alone.

Fill in timing
--------------

``make checks-fill-timing`` with ``FILL_TIMING_DB`` the copy's
``final.odb`` (``FILL_TIMING_DIR=build/filltest/fill_timing``), and with the
default, the mission's ``final.odb``. Both pass at both corners. The table
gives each group's worst slack with the fill (ns); the slack without any
fill is the same in both databases.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Check and group
     - Without fill
     - Metal1 to Metal5 fill (mission)
     - With TopMetal1 fill at 3.1 um
     - With TopMetal1 fill at 6 um
     - 6 um against mission
   * - setup core_clk
     - 1.5638
     - 1.5707
     - 1.5813
     - 1.5775
     - +0.0068
   * - setup host_clk
     - 6.2705
     - 6.1869
     - 6.1790
     - 6.1807
     - -0.0062
   * - setup lk0_clk
     - 2.3774
     - 2.3887
     - 2.3947
     - 2.3938
     - +0.0051
   * - setup lk1_clk
     - 2.3129
     - 2.3096
     - 2.3164
     - 2.3148
     - +0.0052
   * - setup out_clk
     - 2.1410
     - 2.1248
     - 2.1240
     - 2.1242
     - -0.0006
   * - setup ring_clk
     - 45.4704
     - 45.3460
     - 45.3264
     - 45.3337
     - -0.0123
   * - setup path delay
     - 3.2780
     - 3.2166
     - 3.1847
     - 3.1968
     - -0.0198
   * - recovery
     - 1.8720
     - 1.7605
     - 1.7330
     - 1.7467
     - -0.0138
   * - hold core_clk
     - 0.0815
     - 0.0905
     - 0.0962
     - 0.0944
     - +0.0039
   * - hold ring_clk
     - 0.1231
     - 0.1225
     - 0.1209
     - 0.1213
     - -0.0012
   * - removal
     - 0.3081
     - 0.3129
     - 0.3136
     - 0.3134
     - +0.0005

Net capacitance is 357.15 pF without fill, 380.83 pF with the mission's
fill, 384.75 pF with TopMetal1 fill 3.1 um from TopMetal1 wires and
383.56 pF at 6 um. At 3.1 um the TopMetal1 fill cost up to 32 ps beyond the
lower metals' fill (setup path delay). The rules file keeps 6 um, where it
costs at most 20 ps and still leaves TopMetal1 at 33.10%. The other hold
groups moved by less than 1 ps.

Checks on bad inputs
--------------------

``flow/core/stream_fill.py`` run by hand on ``build/filltest/bad``:

- ``CORE_FILL_ACTIV_MARGIN=60``, wider than any free band: exit 1,
  ``stream_fill: no Activ fill placed``.
- a DEF with its first TopMetal1 fill written as ``POLYGON``: exit 1,
  ``stream_fill: unexpected TopMetal1 fill line in build/filltest/bad/final.def``.

For a new layout
----------------

A core built in the folder that ``CORE`` names takes
``CORE_FILL_TOPMETAL1=1 CORE_FILL_ACTIV=1``. A core built in a folder of its
own beside the mission's turns both on with::

    $(eval $(call core_fill_stages,FOLDER,$(CORE_FILL_TOPMETAL1_RULES),$(CORE_FILL_ACTIV_PATTERN)))

Open and unchecked
------------------

- TM2.c stays a pending row for the core alone. TopMetal2 is the chip's
  supply mesh, and the core draws none.
- AFil.g passes by 0.52% of the block, about 14,600 um2 of Activ. A second
  pass of 3 um and 2 um squares in what the 5 um squares leave would add
  about 12,400 um2 (measured on the copy, not streamed).
- Not run on the copy: LVS, antennas and the rest of the core's sign-off,
  the chip with the filled core (its density and flat DRC), and the ECO
  level, which keeps release 1.1's base layers.
