Chip on the core's hand-off views
=================================

Cause
-----

``flow/chip/chip.mk`` chose ``CHIP_VIEWS`` when make first read it. In a
clean build the core's hand-off views did not exist yet, so every chip stage
took the chip's own estimate of the core, written from
``build/core/place.odb`` into ``build/chip/core``. That chip (final.def
``255498ff...``) is the one that the sign-off of releases 1.1 and 1.2
judged. A later make in release 1.1's build routed the chip again on the
hand-off views, and release 1.1's hand-off carried that chip (final.def
``9f097a07...``, GDS ``949e33ae...``), which no sign-off had judged.

Fix
---

- Commit c228444: every chip stage from synthesis to the layout merge has the
  routed core's hand-off views (``build/core/views``: abstract, GDS and one
  Liberty a corner) as prerequisites, so make builds the core's back end
  first. No parse-time choice and no ``CHIP_VIEWS`` option are left. The
  estimate moves to ``build/chip_early`` (``make chip-early``, CI's
  ``chip_early``), which no stage of ``build/chip`` reads.
- Commit 5ba71be: the hand-off check names the core views that the chip was
  merged, routed and signed off on, from the chip's GDS and route stamps and
  from each level's sign-off report.
- Commit 08ee015: ``eco-base-layers`` compares against the delivered GDS.
- Commit 31afd73: ``make signoff`` writes and checks every hand-off set
  itself, after the sign-off runs.

Build
-----

``make chip-gds`` at commit c228444 reused the seeded core: its final.def
(``8aa1de73...``) and final.gds (``a72ada40...``) equal release 1.2's build.
Only the chip was routed again (global route 0 gcell edges over capacity,
detailed route 0 violations, 0 antenna violations, 39 nets).

The chip's final.def is ``9f097a07a6d0a0cc305f5bc5bdcf122c96a11b6c9e2021edfdf9000477814d66``,
equal to release 1.1's hand-off chip. Its GDS is
``5cecbeb588cb277428c6b1802c22960522aca9c15aeae32de85cefcc5f02ce6e``.
A GDS stream carries its write time, and written again with release 1.1's
dates (``eco/delivered_gds.py``) this GDS gives release 1.1's delivered
``949e33ae...`` byte for byte. Two streams of the ECO's chip from one
database (``f16ef057...`` and ``48c26c58...``) were equal the same way.

Sign-off
--------

``signoff run signoff/gunnlod.toml --out build/signoff/gunnlod`` at commit
c228444, 20 min 43 s::

    PASS  slack        54 of 54 items passed, 36 s
    PASS  ir           2 of 2 items passed, 117 s
    PASS  lvs          24 of 24 items passed, 362 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS gunnlod: 31 passed; not applicable: frozen, rebuilt, faults

==========================  ==========================  ========================
Figure                      before (estimate-routed)    after (hand-off views)
==========================  ==========================  ========================
worst setup                 +2.149 ns                   +2.117 ns
worst hold                  +0.325 ns                   +0.327 ns
power                       61.820 mW                   61.819 mW
static IR drop (VDD)        0.587%                      0.587% (7.04 mV)
wire length                 18,833 um                   18,830 um
TopMetal1 wire length       76 um                       1,359 um
vias                        296                         295
==========================  ==========================  ========================

The "before" column is release 1.2's sign-off of the chip routed on the
estimate. A first run on the new chip was discarded: an edit to
``flow/chip/chip.mk`` changed the chip's stamps, and a make started during
the run streamed the chip's GDS again while its DRC ran, so the report
listed a GDS that its checks had not read.

Own checks on the chip
----------------------

Run on the sign-off folder above, each with its make target:

- ``checks-feed-points``: ``signoff/gunnlod.toml matches the pad ring: PASS``.
- ``checks``: flat timing PASS in every mode and corner (func slow setup
  +1.572 ns, fast hold +0.063 ns); SRAM clock advance 0.553 to 0.666 ns at
  slow; EM PASS at both levels; bus plan and output skew written
  (``doc/bus_plan.rst`` unchanged).
- ``scan-flush-chip``: ``SCAN FLUSH PASS: 8 chains``.
- ``xcheck-netlist``: ``xcheck: PASS (netlist)``.
- ``bench-scatter BENCH_LEVELS="chip-synth chip-final"``:
  ``BENCH RUNS PASS (chip-final)``.
- ``chip-final-image`` changed ``doc/images/chip_final.png``, and the pad
  list from the routed chip is unchanged.

Flat chip DRC
-------------

``make signoff-chip-flat`` on the new chip did not reach a verdict. Both
runs were ended by the kernel's out-of-memory killer in the deck
``extra0`` while the machine was shared, after 2,932 s and 3,254 s::

    ERROR drc          2 of 3 items passed, 3254 s
            error run: klayout exited with -9: no output; see .../so_drc/drc/extra0.log
    Out of memory: Killed process 11609 (klayout.bin) total-vm:6301556kB, anon-rss:5765992kB

The items that ran passed (``gds/wires``: 0 shapes of the database missing
from the GDS, ``gds/cells``: 0 cells differ). The runs reached 16.5 GB and
18.4 GB for their own processes, with 8.9 GB in the largest. The flat DRC of
this chip stays unchecked. Its base layers equal release 1.1's delivered
chip, whose flat run was open only on the kit SRAMs' off-grid pins, but its
routes between the pads and the core are new and have only the chip's own
DRC (``PASS drc``, the core as a black box).

Hand-off
--------

``make handoff-release`` after the sign-off::

    handoff-check: gunnlod: routed on build/core/views/gunnlod_core.lef, equal byte for byte to build/handoff/gunnlod_core/gunnlod_core.lef
    handoff-check: gunnlod: signed off on build/handoff/gunnlod/gunnlod.gds (read as build/chip/final.gds by build/signoff/gunnlod/report.json)
    handoff-check: PASS, 23 views of 2 levels

Every item passed (abstract and three Liberty views routed on and signed
off, core GDS and abstract merged, both GDS signed off). The check failed,
as it must, on a manifest written from release 1.2's estimate-routed chip
(its route stamp and its sign-off report)::

    handoff-check: gunnlod: FAIL routed on build/chip/core/gunnlod_core.lef, which differs from build/handoff/gunnlod_core/gunnlod_core.lef
    handoff-check: gunnlod: FAIL build/before/gunnlod_report.json did not judge build/handoff/gunnlod/gunnlod.gds

The ECO chip
------------

The ECO chip keeps the new chip's database (``cmp`` in ``eco-chip-gds``) and
is merged with the ECO'd core's GDS and abstract. Its GDS stamp no longer
holds the ECO'd core's Liberty. ``signoff run signoff/gunnlod_eco.toml --out
build/signoff/gunnlod-eco``::

    SIGNOFF OPEN gunnlod-eco (not signed off): 30 passed; open: frozen, levels; not applicable: rebuilt, faults

It is open on its pending rows only (``[frozen]``, and the ECO'd core's own
OPEN verdict), with setup +2.117 ns, hold +0.328 ns and 61.806 mW.
``make handoff-eco`` then passed, and its check states which core views the
chip was routed on::

    handoff-check: gunnlod: routed on build/core/views/gunnlod_core.lef, equal byte for byte to build/handoff_eco/gunnlod_core/gunnlod_core.lef
    handoff-check: gunnlod: routed on build/core/views/gunnlod_core_slow.lib, timed and signed off on build/handoff_eco/gunnlod_core/gunnlod_core_slow.lib, whose content differs
    handoff-check: gunnlod: signed off on build/handoff_eco/gunnlod_core/gunnlod_core_slow.lib (read as build/eco/core/views/gunnlod_core_slow.lib by build/signoff/gunnlod-eco/report.json)
    handoff-check: PASS, 23 views of 2 levels

The flat chip DRC of the ECO chip was not run again on this layout.

Base layers
-----------

``make eco-base-layers`` (commit 08ee015): ``eco-base-layers: PASS, 2 pairs,
every base layer identical``. Each release GDS was first written with its
delivery's dates and matched the recorded sha256. With a spoiled record it
stopped before the compare::

    delivered_gds: FAIL build/chip/final.gds dated 2026-12-25T03:13:54 is 5cecbeb5..., not the release 1.3 chip GDS (0000beef...); it differs from the delivery beyond its dates
    eco-base-layers: stopped, build/chip/final.gds is not the delivered GDS

The ECO chip's base layers are compared with release 1.1's delivered chip
GDS, which is the chip of this release apart from its dates.

Delivered GDS
-------------

=======================  =========  ====================================================================
GDS                      release    sha256
=======================  =========  ====================================================================
core                     1.1        ed7e737033666fdac0fc4175b1e39eefa0b1df49dbe69384b3a022f65d6b904f
chip                     1.1        949e33ae170c616ad4795a356142008397b155af3567e4ead456d9b3cfc5f8d5
core (release 1.1 set)   1.2        a72ada40019fd5b16d402fc634abd19236bd79d1148b6afee5256dc9ce2809ea
chip (release 1.1 set)   1.2        8ae065370611ca08ae5c8ae2c040d62583fa2ffe359e241cd9becb6e2c435821
ECO core                 1.2        9c9593b30cd40d2dac6e78c7134762dbbe275196754ecd4d7022fa1956b8e811
ECO chip                 1.2        5057d592a494962ccb61330336dd505d4c33ae34f63f48148873cdc7d3f005b6
chip, this build         1.3        5cecbeb588cb277428c6b1802c22960522aca9c15aeae32de85cefcc5f02ce6e
=======================  =========  ====================================================================

Release 1.2's chip of the release 1.1 set (``8ae06537...``) is the
estimate-routed chip. Its base layers equal those of this release's chip
(``scripts/gds_base_compare.py``: ``PASS: every base layer identical``),
since only the routes between the pads and the core moved.
