Compact die runs
================

The compact die is release 1.2's function on a square die of at most
5,535,360 um2, which on the 10 um die step is a side of 2350 um. Every
attempt below is at that die size. Each was judged at placement, with the
global route estimate of the placement stage, before any later stage ran.

Placement figures are at the slow corner with ideal clocks and wires from
that estimate. "Edges over" counts gcell edges over the router's adjusted
capacity (Metal2 at 35% of its tracks, Metal3 at 50%, Metal4 to TopMetal1 at
85%). The global router reported every such edge with free tracks in each
attempt, so none had a true overflow. The mission's core placed and routed
with 2 such edges. Regions are those of ``scripts/congestion_map.py``, which
writes each attempt's picture from the placed DEF and the congestion
report: cells grey by the share of a 20 um bin that they cover, SRAMs blue,
overflowing edges red. Each attempt was run as
``make compact-core-place COMPACT_CORE=build/compact/RUN`` with the settings
of the table on the command line.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 10 38

   * - Run
     - Outline and settings
     - Edges over (tracks)
     - WNS (ns)
     - Overflow by region
   * - a1
     - mission's ring (40 um channel), core 1537.92 x 1538.46 um, 65.1%,
       density 0.60, guides 0.62
     - 193 (266)
     - +1.155
     - spine 142 edges (224 tracks), over the banks 19, band 10, channel B 4
   * - a2
     - a1 with a 130 um spine, density 0.55
     - 682 (1149)
     - +1.163
     - spine 220 (514), margins beside the banks 200 (381), over the
       banks 129
   * - a3
     - 20 um channel, core 1576.32 x 1576.26 um, 62.0%, density 0.60,
       guides 0.62
     - 39 (42)
     - -1.054
     - spine 17 (20), over the banks 15, channel B 6
   * - a4
     - a3 with density 0.55, guides 0.57
     - 41 (48)
     - +1.160
     - spine 24 (33), over the banks 11, channel B 3, channel S 1
   * - a5
     - a4 with a guide for each channel's bank registers
     - 46 (63)
     - -0.955
     - spine 40 (59), over the banks 3, channel B 1

a1 keeps the mission's ring. The placement met timing, but the spine
between the bank columns ran short of vertical tracks in its whole length,
worst at channel B's junction (x 700 to 850 um, y 1,050 to 1,120 um) and at
the spine's foot. The core's width is 84 um less than the mission's, and the
whole loss falls beside the bank array, where the vertical wires between
the channels and the logic band run on Metal2 and Metal4 (the banks block
Metal1 to Metal4). The margins beside the array shrink from 183.5 to
122.5 um a side while the spine stays at 100 um.

a2 widened the spine by 30 um to give it those tracks back, and returned
the placement density to the mission's 0.55. The margins lost the same
30 um, and at the lower density the placer spread cells into the margins
and the spine. Both ran far short, so the spine keeps its 100 um.

a3 takes the margin from the pad ring's channel (Chip floorplan and
integration, Compact die). The core grows by 38 um to 62.0%, and the
overflow drops to 39 edges, none more than 2 tracks over. Its placed
timing failed on one path group: the recovery checks of ``u_sbuf`` from the
core's reset synchroniser, reached through a chain of 74 repair buffers
that runs along channel S (``rebuffer6494`` to ``rebuffer7281``, arrival
9.051 ns, slack -1.054 ns). Every register-to-register group met with
+1.147 ns.

a4 returns the density to 0.55, which leaves the guides room at 0.57 (the
control ring needs 50 um between the links and the histogram, and gets 75).
The reset chain is gone (asynchronous group +1.726 ns), and the overflow
stays at 41 edges, all at the pin edges of B4 and B5 and in the spine just
above channel B.

a5 tried a guide for each channel's registers, since some capture flops of
banks 2 and 3 had been placed in channel B in a3. The overflow rose to 46
edges, all in the spine, and the reset chain came back (-0.955 ns). The
guide was dropped.

a4 is the compact die's layout. Its placed timing is within 5% of the
period, and the remaining edges each have free tracks. They are 1 or 2
tracks over the adjusted capacity, at the SRAM pin edges where the mission
also had its 2 edges.

.. image:: ../doc/images/compact_a1.png
   :width: 300

.. image:: ../doc/images/compact_congestion.png
   :width: 300

Routed core
-----------

``make compact-flow`` at commit 113f7f3 routed a4's placement, with
TopMetal1 and Activ fill drawn in the final and stream stages. The 47 edges
of its global route (all with free tracks) went on to detailed routing,
which ended clean. The stage logs read:

.. code-block:: text

   cts: legal: func_slow    setup   1.650 ns, hold   0.201 ns
   cts: legal SRAM clock advance 0.514 to 0.576 ns, stage window 0.520 +/- 0.100 ns
   route: 47 gcell edges over the adjusted capacity, setup 1.674 ns
   route: detailed route done, 0 violations
   route: 0 antenna violations
   route: extracted: func_slow    setup   1.687 ns, hold   0.154 ns
   route: extracted: func_fast    setup   3.486 ns, hold   0.057 ns
   route: extracted: SRAM clock advance 0.551 to 0.633 ns, window 0.600 +/- 0.100 ns
   stream_fill: TopMetal1 fill, 7677 shapes, 26.27% of the block (8 s)
   stream_fill: Activ fill, 2880 squares, 72000 um2, 2.84% of the block (9 s)

==========================  ==============  ==============
figure                      compact core    mission's core
==========================  ==============  ==============
block                       2,532,968 um2   2,812,330 um2
utilisation, placed         63.9%           57.5%
utilisation, routed         65.2%           59.0%
edges over, route stage     47              2
router violations           0               0
setup, extracted (func)     +1.687 ns       +1.564 ns
hold, extracted (fast)      +0.057 ns       +0.082 ns
==========================  ==============  ==============

The floorplan check (``make compact-check-floorplan``) passed 42 of 42 on
the compact core's own figures (utilisation 63.9% within 62 to 68%). The
same script with the mission's figures (target 56%, ceiling 62%) fails it
on ``utilisation 63.9% within 56..62%``, 41 passed and 1 failed.

``scripts/congestion_map.py`` stops on a report that it cannot read: with
``capacity:`` misspelt in a copy of the placement's report it printed
``congestion_map: FAIL unparsed violation`` and exited 1.

Sign-off
--------

The first whole core sign-off (``signoff run
signoff/gunnlod_core_compact.toml --out build/signoff/gunnlod_core-compact``
at commit 8ebc8d2) ended ``SIGNOFF FAIL gunnlod_core-compact: 28 passed;
failed: gatesim, record``. Six gate-level runs could not open their
stimulus files under ``build/eco/src``, because a make of the compact
steps rebuilt that copy while the run read it: every commit that touches
``scripts/`` changes the copy's stamp. The record check failed because the
configuration had no row in ``runs/signoff.csv`` yet. Every other check
passed, with setup +1.703 ns, hold +0.050 ns, 27.435 mW and a die area of
2,533,000 um2 at the figure's rounding. The run was repeated with
``--record`` and no make beside it (started at commit 8799002):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 681 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gunnlod_core-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==============  ==============
figure (core sign-off)      compact core    mission's core
==========================  ==============  ==============
setup slack                 +1.703 ns       +1.572 ns
hold slack                  +0.050 ns       +0.064 ns
power                       27.435 mW       27.92 mW
IR drop, VDD                0.086%          0.0695%
die_area_um2 (block)        2,532,970       2,812,330
wire length                 2,596,050 um    2,430,280 um
==========================  ==============  ==============

Own checks
----------

Each ran with ``make TARGET`` at commit 1511afb or later, on the build of
commit 113f7f3, while no sign-off read the patched sources' copy.

=========================  ============================================================
step                       result
=========================  ============================================================
compact-feed-points        ``signoff/gunnlod_compact.toml matches the pad ring: PASS``,
                           8 VDD and 8 VSS feed points
compact-check-floorplan    ``42 passed, 0 failed``, utilisation 63.9% within 62..68%
compact-scan-flush         ``SCAN FLUSH PASS: 8 chains``, 881 flip-flops each
compact-scan-flush-chip    ``SCAN FLUSH PASS: 8 chains`` through the compact chip's pads
compact-scan-capture       ``SCAN CAPTURE PASS: 8 chains``, 6,505 bits compared, 990
                           changed by the capture, 543 left unknown by the RTL
compact-fill-timing        slow and fast PASS with the TopMetal1 and Activ fill: setup
                           +1.6957 ns, hold +0.0717 ns (fast), net capacitance +6.98%
handoff-compact            ``handoff-check: PASS, 23 views of 2 levels``. After the
                           merge of the hand-off rules that check the views routed on
                           and signed off, again PASS: the chip routed on, merged with
                           and signed off on the compact core's abstract and Liberty
                           handed off, equal byte for byte
bus plan                   ``doc/bus_plan_compact.rst``, worst bus slack +1.702 ns
                           (C, slice-buffer SRAMs to capture)
=========================  ============================================================

The chip's whole sign-off followed the core's PASS (started at commit
77557b3):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 65 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gunnlod-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +1.825 ns, hold +0.375 ns, 61.318 mW, IR drop VDD 0.743%
and VSS 0.328% (limit 1.0%), die area 5,522,500 um2.

The flat chip DRC ran as ``make signoff-chip-flat FLAT_CHIP=build/compact/chip
FLAT_VIEWS=build/compact/core/views FLAT_DIR=build/chip_flat/compact`` (the
step ``flat-start-compact``) in 4,300 s. Its DRC is open only on the 8,192
``metal1_pin_Offgrid`` markers inside the kit's SRAMs, which the
``gunnlod-flat`` row of ``signoff/pending`` holds, and
``flat_drc_core: PASS`` found the core checked inside the chip.

Own checks on both levels, after the chip's sign-off:

=========================  ============================================================
step                       result
=========================  ============================================================
compact-checks             flat timing PASS in func, shift and capture at slow and
                           fast, worst setup +1.702 ns (func, slow), worst hold
                           +0.050 ns (fast). Clock tree: ``core_clk`` 2.189 to
                           2.391 ns at slow, skew 0.202 ns over 5,955 registers,
                           every SRAM inside the 0.6 +/- 0.1 ns window (0.569 to
                           0.615 ns). EM PASS at both levels, worst 11.5% (core
                           Metal1 VSS rails). Output skew +1.807 to +3.594 ns at
                           slow, +0.485 to +1.529 ns at fast
compact-xcheck             ``xcheck: PASS (netlist)``
compact-bench              ``BENCH RUNS PASS`` on core-synth, core-final and
                           chip-final, 13 runs each (the twelve and pileup) with the
                           scatter and shadow assertions
=========================  ============================================================

TopMetal1 fill at 6 um
----------------------

The core's TopMetal1 fill rules then moved the fill from 3.1 to 6 um off
TopMetal1 routes, straps and pins (merge of the fill branch, commit
8900564). ``make compact-flow`` at that commit redid the compact core's
final, stream and view stages and the chip from synthesis to fill. The
placement, clock tree and routes are unchanged (their stamps held).

=========================  ====================  ====================
figure                     fill at 3.1 um        fill at 6 um
                           (build of 113f7f3)    (build of 8900564)
=========================  ====================  ====================
TopMetal1 fill, core       7,677 shapes, 26.27%  6,546 shapes, 19.79%
TopMetal1, chip die        45.4%                 42.4%
fill timing, setup         +1.6957 ns            +1.6930 ns
fill timing, hold (fast)   +0.0717 ns            +0.0705 ns
net capacitance with fill  +6.98%                +6.65%
core sign-off              PASS, 29 passed       PASS, 29 passed
chip sign-off              PASS, 30 passed       PASS, 30 passed
flat chip DRC              open only on the      not run
                           kit SRAMs' off-grid
                           pins
=========================  ====================  ====================

The core's sign-off figures are the same in both builds (setup +1.703 ns,
hold +0.050 ns, 27.435 mW), since its extraction leaves the fill out. The
chip's move with the core's new timing views: setup +1.824 ns, hold
+0.379 ns, 61.318 mW, IR drop VDD 0.743%. The hand-off of the second build
passed again (``handoff-check: PASS, 23 views of 2 levels``). The sign-off
excerpts in ``runs/`` and the rows of ``runs/signoff.csv`` are those of the
second build. The
feed points, the pad list and the pictures came out unchanged. On the
second build ``make compact-checks``, ``compact-xcheck``,
``compact-scan-flush``, ``compact-scan-flush-chip``,
``compact-scan-capture`` and ``compact-bench`` passed again with the same
figures (39 bench runs, 13 on each level). The flat chip DRC was not
repeated: it takes over an hour and did not fit before this record was
written.

Overflow stop at route
----------------------

The route stage now stops on the global router's own overflow, the gcell
edges short of tracks, and prints the edges over the adjusted capacity
beside it. Routed again from the same tree database at commit b7015ec, the
compact core printed the line below, and its route DEF was unchanged
(sha256 ad158eb1d14a0f57ef395c024aad6130610b00e428c214a95418a80e9c5e2bc3).
The router's own overflow is 0, so the core was not routed again.

.. code-block:: text

   route: overflow 0 gcell edges, 47 gcell edges over the adjusted capacity, setup 1.674 ns

``scripts/congestion_map.py`` places the 47 edges on the routed DEF, all
vertical (picture ``doc/images/compact_route_congestion.png`` from ``make
compact-docs``):

===========  =====  ============
region       edges  tracks over
===========  =====  ============
spine        42     53
channel B    3      4
logic band   1      1
bank array   1      1
===========  =====  ============

Open and unchecked
------------------

- Overflow. The attempts were judged on gcell edges over the adjusted
  capacity, and a4 was routed with 41 of them at placement and 47 at the
  route stage, each 1 or 2 tracks over and each with free tracks (the
  router's own count of true overflow was 0). The mission's core routed
  with 2. No attempt at 2350 um reached 0 edges over the adjusted capacity.
  Detailed routing of both levels ended with 0 violations and 0 antenna
  violations, and both sign-offs pass their routing and DRC checks.
- Not run here: ``make signoff``'s own sequence of ``COMPACT_SIGNOFF_STEPS``
  as one make call. Every step was run alone, in that order. The rate run
  (sustained rate at the output pins) is sign-off's bench figure,
  25.746 Mhits/s at both levels.
- Not repeated on the build of 8900564: the flat chip DRC. Its result
  above is of the build of 113f7f3, whose core's TopMetal1 fill stood
  3.1 um off the routes.

Flat chip DRC on the signed-off build
-------------------------------------

``make signoff-chip-flat FLAT_CHIP=build/compact/chip
FLAT_VIEWS=build/compact/core/views FLAT_DIR=build/chip_flat/compact`` ran
again on the build of 8900564 (TopMetal1 fill 6 um off the routes), 07:33
to 08:38 UTC::

    fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...'
    SIGNOFF PARTIAL gunnlod-flat (not signed off): 0 passed; open: drc
    flat_drc_core: PASS ...: gunnlod_core checked inside the chip (drc open, 3101.5 s)

It is open only on the kit SRAMs' off-grid pins, the pending row.
