Release 1.3
===========

Release 1.3 builds three designs from one checkout: the mission die
(release 1.1's RTL, its chip routed on the core's hand-off views), the ECO
of release 1.2 with only its touched nets rerouted, and the compact die on a
2350 um die. One ``make signoff`` builds, signs off and hands off all three.
This record gives that run, which the README's figures come from.

Release run
-----------

- Commit: 19479e1 (``main``). The commits after it add records, documents,
  comments, the record scripts and revision B of the compact die, which the
  run does not build.
- Checkout: a clean clone of that commit, with ``build/`` a link to an empty
  folder in the machine's cache.
- Command: ``make signoff`` with the committed defaults (``MEM_BUDGET_GB``
  40, ``SIGNOFF_JOBS`` 4), and no other setting.
- Started 13:14:03 UTC, ended 17:23:55 UTC with ``signoff: every step
  passed`` and exit 0, after 14,992 s (4 h 10 min), on 15 cores. All 57
  steps ended with exit 0. No other make ran in its build.
- Memory: the heavy steps booked 40 GB at most from the budget. The highest
  peak of a step was 20.6 GB (the mission chip's flat DRC). The machine's
  memory in use, sampled every 30 s, peaked at 40.4 GB at 13:26:56, while a
  separate flat DRC measurement ran beside the run without a booking (13:03
  to 13:32, ended then to keep the run safe). From 13:33 on it peaked at
  29.4 GB, at 16:58:59, when revision B's first layout and sign-off runs
  had booked their memory from the same pool.
- Sign-off's ``lock`` check is N/A in the clone, which has no lock folder
  beside it. ``signoff lock`` passes in the working checkout.

Verdicts
--------

Every sign-off run, with its excerpt (``make release-records
RECORD_COMMIT=19479e1``). Each excerpt holds the run's own summary lines,
its figures, the worst 10 setup and 10 hold endpoints of every mode and
corner, and the sha256 of each layout that it judged.

==========================  ==================================================  ===========================================
configuration               verdict line                                        excerpt
==========================  ==================================================  ===========================================
mission core                ``SIGNOFF PASS gunnlod_core: 29 passed``            ``runs/signoff_core.txt``
mission chip                ``SIGNOFF PASS gunnlod: 30 passed``                 ``runs/signoff_chip.txt``
ECO core                    ``SIGNOFF PASS gunnlod_core-eco: 30 passed``        ``runs/signoff_core_eco.txt``
ECO chip                    ``SIGNOFF OPEN gunnlod-eco: 30 passed; open:        ``runs/signoff_chip_eco.txt``
                            frozen``
compact core                ``SIGNOFF PASS gunnlod_core-compact: 29 passed``    ``runs/signoff_core_compact.txt``
compact chip                ``SIGNOFF PASS gunnlod-compact: 30 passed``         ``runs/signoff_chip_compact.txt``
mission core density        ``SIGNOFF PARTIAL``, drc open on AFil.g (32.69%),   ``runs/signoff_core_density.txt``
                            TM1.c (10.98%), TM2.c (0.00%)
ECO core density            ``SIGNOFF PARTIAL``, drc open on AFil.g (32.69%),   ``runs/signoff_core_eco_density.txt``
                            TM1.c (11.00%), TM2.c (0.00%)
compact core density        ``SIGNOFF PARTIAL``, drc open on M2.j (34.90%),     ``runs/signoff_core_compact_density.txt``
                            TM2.c (0.00%)
mission chip flat DRC       ``SIGNOFF PARTIAL gunnlod-flat``, drc open on       ``runs/signoff_chip_flat_release.txt``
                            ``metal1_pin_Offgrid`` (8,192)
ECO chip flat DRC           the same                                            ``runs/signoff_chip_flat_eco.txt``
compact chip flat DRC       the same                                            ``runs/signoff_chip_flat_compact.txt``
==========================  ==================================================  ===========================================

The pass counts leave out ``lock`` (N/A here) and count ``record``, which
finds each run's main figures within 2% of ``runs/signoff.csv``. Runs made
with ``--record`` count ``lock`` and leave ``record`` out, so the counts in
older records differ by that.

=====================  ==============  =============  ==========  ========
level                  setup (slow)    hold (fast)    power       IR drop
=====================  ==============  =============  ==========  ========
mission core           +1.572 ns       +0.064 ns      27.922 mW   0.070%
mission chip           +2.117 ns       +0.327 ns      61.819 mW   0.587%
ECO core               +1.572 ns       +0.064 ns      27.924 mW   0.070%
ECO chip               +2.117 ns       +0.327 ns      61.807 mW   0.587%
compact core           +1.703 ns       +0.050 ns      27.435 mW   0.086%
compact chip           +1.824 ns       +0.379 ns      61.318 mW   0.743%
=====================  ==============  =============  ==========  ========

Every open item is a row of ``signoff/pending`` with its figure and cause.
Nothing else failed.

Steps
-----

Every step of the run with its start, end, exit status, memory peak and
verdict line, as ``make release-records`` wrote it from the step logs:

.. include:: release_run_steps.rst

The layouts are the ones of earlier release 1.3 builds, byte for byte: core
final.def ``8aa1de73...`` (release 1.1's), chip final.def ``9f097a07...``,
ECO core final.def ``12078e3a...``. ``make eco-base-layers`` found the
rebuilt mission core's and chip's GDS to be release 1.1's delivered
streams (``ed7e7370...`` and ``949e33ae...``) once their dates were set to
the delivery's, and every base layer of the ECO's GDS equal to them.

Hand-off
--------

The last group wrote and checked the three hand-off sets, each ``PASS, 23
views of 2 levels``. Their manifests, with every view's sha256 in full, are
in ``runs/release_handoff.txt``. The delivered GDS files:

=============  ==================================================================
GDS            sha256
=============  ==================================================================
mission core   ``6c977527a08ddd00aff427e6f5a1d16aa199135bb1b26861d91934308898eceb``
mission chip   ``5f541b626a23348d3cf4297b60c6b9b5546905833f606f3ad4ef858f4e2c7b07``
ECO core       ``d7d4f870fac4e7811978eef91417baad80755d1c210a449e128792671b2dea25``
ECO chip       ``36808a4b450356f9271321d7ab4973fcee5534507697848ee2b3632559a9627b``
compact core   ``bdabfe31ad515ba01fbfde83daabbb6e382430575941798faac8575a1257578a``
compact chip   ``9b4ffce5c589d6660a8afd402b446b736a70f518b961348b7f5084419b188b20``
=============  ==================================================================

A stream carries its write time, so a rebuild gives other sha256 digests
for the same layout. ``eco/delivered_gds.sha256`` holds release 1.1's
delivered digests, which ``make eco-base-layers`` compares with the dates
set equal.

Memory schedule
---------------

The run is the first one of all three designs that stayed within the
machine. The first attempt at ac3dc4b ran three groups with two flat DRCs
beside whole sign-offs and filled 48 GB, and the out-of-memory killer
ended eight processes: both flat DRCs and the ECO core's sign-off failed
(12,261 s). Now each heavy step books its measured peak with headroom, and
steps are served in turn:

===========================  ======  ========================  ==============
step                         booked  peaks in this run         longest wait
===========================  ======  ========================  ==============
whole core sign-off          16 GB   13.2, 14.0, 12.6 GB       6,090 s (ECO)
whole chip sign-off          8 GB    4.7, 5.0, 4.7 GB          10 s
density variant              12 GB   9.9, 9.9, 9.1 GB          4,900 s
layout (compact flow, ECO)   6 GB    5.0, 3.7 GB               0 s
flat chip DRC                24 GB   20.6, 20.2, 20.3 GB       3,820 s
===========================  ======  ========================  ==============

Serving in turn keeps a flat DRC from being overtaken, but it leaves memory
idle. While the mission chip's flat DRC ran (13:55 to 14:59), the compact
chip's waited for room, and the two density variants and the ECO core's
sign-off waited behind it, with 8 to 20 GB in use. The flat DRCs ran one
after another, from 13:55 to 17:21.

Earlier runs
------------

- ``make signoff SIGNOFF_FLAGS=--record`` at 80cb778, before the compact
  die was merged, ran the mission die and the ECO in 7,946 s in a build
  that held the layouts already. A wrapper command that is not part of the
  checkout held its whole sign-offs until memory was free, so that run
  does not show the committed schedule.
- The compact die's steps ran one by one on its own branch
  (``runs/compact.rst``). This run is the first in which they ran in
  ``make signoff``. ``make compact-bench`` and ``make compact-docs`` failed
  at ac3dc4b and pass here.

CI
--

``.ci/run`` on a clean clone with an empty HOME: ``16 passed, 0 failed`` at
2c4e26a (the release run's commit with revision B's checks added).
