Release 1.3
===========

Release 1.3 builds three designs from one checkout: the mission die
(release 1.1's RTL, its chip now routed on the core's hand-off views), the
ECO of release 1.2 with only its touched nets rerouted, and the compact die
on a 2350 um die. This record gives the runs behind the README's figures.

Release run
-----------

- Commit: 80cb778 (``main``), before the compact die's branch was merged,
  so ``COMPACT_SIGNOFF_STEPS`` was empty and the run covers the mission die
  and the ECO.
- Command: ``make signoff SIGNOFF_FLAGS=--record
  SIGNOFF_WHOLE=<slot wrapper>`` in a build folder that ``make chip-gds
  eco-core eco-chip-gds`` had filled from empty at the same commit. The
  wrapper only held each whole sign-off until one of two machine-wide slots
  and 12 GB of memory were free, since other runs shared the machine.
- The layouts of that build equal the ones that the branch runs signed off,
  byte for byte: core final.def ``8aa1de73...`` (release 1.1's), chip
  final.def ``9f097a07...``, ECO core final.def ``12078e3a...``.
- Started 05:52:19 UTC, ended 08:04:45 UTC with ``signoff: every step
  passed``, exit 0, after 7,946 s (2 h 12 min) on 15 cores shared with
  other runs. No other make ran in its build.

Steps
-----

=========================  ===============================================================
step                       verdict and report line
=========================  ===============================================================
signoff-core               ``SIGNOFF PASS gunnlod_core: 29 passed`` (setup +1.572 ns,
                           hold +0.064 ns, 27.922 mW, IR 0.0695%), 05:52 to 06:16
signoff-chip               ``SIGNOFF PASS gunnlod: 30 passed`` (setup +2.117 ns, hold
                           +0.327 ns, 61.819 mW, IR 0.587%), 06:16 to 06:27
checks-feed-points         ``signoff/gunnlod.toml matches the pad ring: PASS``
checks                     flat timing PASS in every mode and corner (func slow setup
                           +1.572 ns, fast hold +0.063 ns); every SRAM inside the
                           window; EM PASS
checks-fill-timing         ``fill_timing: slow PASS``, ``fast PASS``
core-check-floorplan       ``42 passed, 0 failed``
scan-flush-final, -chip    ``SCAN FLUSH PASS: 8 chains`` at each
scan-capture               ``SCAN CAPTURE PASS: 8 chains``
xcheck-netlist             ``xcheck: PASS (netlist)``
bench-scatter              ``BENCH RUNS PASS`` on the RTL and four netlists, 3 cycles
bench-rate-envelope        25.000 Mhits/s, 0 of 1,800 lost
generated-docs             pad list ``55 pads on leads, unbonded 15, no crossing wires``
signoff-core-density       ``SIGNOFF PARTIAL gunnlod_core_density``: drc open on AFil.g,
                           TM1.c, TM2.c (pending rows)
eco-equivalence, -release  both equivalent, exit 0, with ``scan_en`` and ``test_mode``
                           held at 0 (``runs/eco_equivalence.rst``)
eco-net-changes            20 changed, 9 new, 0 other
eco-bench-netlists         ``BENCH RUNS PASS`` (rtl, core-final, chip-final), scatter and
                           shadow assertions
eco-bench-fault            the ``pileup`` run fails on release 1.1's routed core, as it
                           must
eco-shadow-fault           ``shadow-fault: PASS: both faults caught by the shadow check``
eco-clock-rule             ``ndr_check: PASS, checked 0 nets: no clock net was rerouted``;
                           its fault run fails as it must
signoff-eco-core           ``SIGNOFF PASS gunnlod_core-eco: 30 passed`` (06:30 to 06:56)
signoff-eco-chip           ``SIGNOFF OPEN gunnlod-eco: 30 passed; open: frozen`` (pending
                           row), 06:56 to 07:06
eco-clock-paths            0 of 180 worst endpoints through a rerouted clock net
eco-base-layers            PASS: each rebuilt release GDS matched the delivered sha256
                           (core ``ed7e7370...``, chip ``949e33ae...``), every base layer
                           identical
eco-checks                 flat timing PASS in every mode and corner; EM PASS
eco-fill-timing            slow and fast PASS
eco-check-floorplan        ``42 passed, 0 failed``
eco-scan-flush, -chip,     ``SCAN FLUSH PASS: 8 chains``, ``SCAN CAPTURE PASS: 8 chains``,
-capture, eco-xcheck       ``xcheck: PASS (netlist)``
eco-docs                   ECO picture, spare and scan tables
signoff-eco-core-density   ``SIGNOFF PARTIAL gunnlod_core-eco_density``: drc open on
                           AFil.g, TM1.c, TM2.c (pending rows)
flat-wait                  ``flat-wait: release exit 0``, ``eco exit 0``: ``SIGNOFF
                           PARTIAL gunnlod-flat`` at each, drc open on
                           ``metal1_pin_Offgrid`` alone (8,192, pending row); the core
                           checked inside the chip (3,490 s and 3,460 s)
handoff-release            ``handoff-check: PASS, 23 views of 2 levels``
handoff-eco                ``handoff-check: PASS, 23 views of 2 levels``, routed on
                           release 1.1's core abstract (equal byte for byte) and timed
                           and signed off on the ECO core's Liberty
=========================  ===============================================================

Flat chip DRC
-------------

``flat-start-release`` ran the mission chip's flat DRC beside the ECO's
steps (06:27 to 07:26, 3,490 s in the decks)::

    OPEN  drc          3 of 4 items passed, 3490 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...'
    SIGNOFF PARTIAL gunnlod-flat (not signed off): 0 passed; open: drc
    flat_drc_core: PASS ...: gunnlod_core checked inside the chip (drc open, 3490.4 s)

It is open only on the kit SRAMs' off-grid Metal1 pins, the pending row
``gunnlod-flat:drc:rule/metal1_pin_Offgrid``. The new routes between the
pads and the core are therefore checked flat. The ECO chip's run (07:06 to
08:04) ended the same way, with 8,192 markers of that rule alone.

Hand-off
--------

Both sets were written and checked by the run's last group, in the same
build. Their GDS files (sha256, the first 16 digits; a stream carries its
write time, so ``eco/delivered_gds.sha256`` compares a rebuild with its
dates set to the delivery's):

=======================  ====================
GDS                      sha256
=======================  ====================
mission core             ``c682c9804679846b``
mission chip             ``ab2f929b143f8654``
ECO core                 ``2fed835081cbe23c``
ECO chip                 ``350d9e3e3cab1519``
=======================  ====================

The mission core's and chip's GDS equal release 1.1's delivered
``ed7e7370...`` and ``949e33ae...`` once their dates are set equal
(``make eco-base-layers`` in this run).

Compact die
-----------

The compact die's steps (``COMPACT_SIGNOFF_STEPS``) ran one by one on its
own branch and build, not in the release run (``runs/compact.rst``):

=========================  ===============================================================
step                       verdict and report line
=========================  ===============================================================
compact-flow               core routed with 0 violations and 0 antenna violations; chip
                           global route 0 edges over capacity
signoff-compact-core       ``SIGNOFF PASS gunnlod_core-compact: 29 passed`` (setup
                           +1.703 ns, hold +0.050 ns, 27.435 mW, IR 0.086%, block
                           2,532,968 um2)
signoff-compact-chip       ``SIGNOFF PASS gunnlod-compact: 30 passed`` at 8900564 (setup
                           +1.824 ns, hold +0.379 ns, 61.318 mW, IR 0.743%, die
                           5,522,500 um2)
own checks                 feed points, floorplan targets (42 passed, utilisation 63.9%
                           within 62..68%), flat timing, clock tree, EM (11.5%), output
                           skew, fill timing, scan flush at core and chip, scan capture,
                           four-state check, bench on three netlists: each PASS
handoff-compact            ``handoff-check: PASS, 23 views of 2 levels``
flat chip DRC              open only on the 8,192 kit-SRAM off-grid pins (``make
                           signoff-chip-flat`` on the signed-off build of 8900564, run
                           at a0e2f93 from 07:33 to 08:38 UTC, 3,101 s in the decks;
                           the core checked inside the chip)
=========================  ===============================================================

CI
--

``.ci/run`` on clean clones with an empty HOME and ``CI=true``: ``14
passed, 0 failed`` at 023e60b (the compact die merged, the README not yet
rewritten) and at 8ab7e1b (this record's figures; later commits change
records only).

Not run
-------

- One ``make signoff`` with the compact die's group in it. The compact
  die's steps ran one by one.
- The whole run's wall time with all three groups, so the aim of about 5
  hours is not shown.
