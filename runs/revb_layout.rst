Revision B layout
=================

Revision B's core was laid out once on the compact die's flow and settings,
and the chip was laid out on the core's views. Both levels pass their whole
sign-off. The core draws 14.579 mW on sign-off's workload, against 27.435 mW
for release 1.3's compact core and a goal of at most 19.2 mW. The chip draws
48.461 mW, against 61.318 mW for the compact chip and a goal of at most
53.1 mW.

What ran
--------

The core's layout used this branch's working tree at commit 1fd1db3 with
``revb/flow.mk`` as committed in 7f38e3a, on 2026-12-25. The core's views, the
chip's layout and both levels' whole sign-off followed on the same day at
commit 87c3489, the merge of this branch into main. The core's stage stamps
held there. Its DEF and GDS therefore kept the sha256 that every sign-off run
of the core read (``final.def`` 508be37f, ``final.gds`` 86e88193). The heavy
steps booked their memory in the release run's pool (40 GB budget) and ran on 4
threads, with one slip described below the table:

.. code-block:: sh

   make revb-core-gds THREADS=4
   signoff run signoff/gunnlod_core_revb.toml --only power \
       --out build/signoff/gunnlod_core-revb_power
   make revb-core-check-floorplan THREADS=4
   make revb-gate-trees GATE_STAGE=place   # and cts, final
   make revb-power-units REVB_POWER_BEFORE=<copy of the compact core's sign-off run>
   make revb-core-views revb-chip-gds THREADS=4
   signoff run signoff/gunnlod_core_revb.toml --out build/signoff/gunnlod_core-revb
   signoff run signoff/gunnlod_core_revb.toml --record --out build/signoff/gunnlod_core-revb
   signoff run signoff/gunnlod_revb.toml --record --out build/signoff/gunnlod-revb

``make revb-core-gds`` synthesizes ``build/revb/src`` into
``build/revb/core`` and runs every stage to the streamed layout. ``make
revb-core-views revb-chip-gds`` is the compact die's ``compact-flow`` on
revision B, which writes the core's abstract, timing views and GDS and takes
the chip from synthesis to fill in ``build/revb/chip``. The compact
figures below are from release 1.3's compact run (commit 19479e1), its stage
logs and its sign-off folder.

=================================  =======  ======  =======  =======
step                               peak     booked  wall     waited
=================================  =======  ======  =======  =======
layout, synthesis to GDS           5.8 GB   6 GB    406 s    6,950 s
sign-off ``power``                 1.8 GB   6 GB    110 s    0 s
synthesis to placement, again      0.4 GB   6 GB    20 s     0 s
floorplan check                    0.0 GB   6 GB    5 s      1,080 s
core views, chip to GDS            2.2 GB   8 GB    180 s    460 s
core sign-off, first run           12.2 GB  16 GB   1,279 s  0 s
core sign-off, ``--record``        12.3 GB  16 GB   1,178 s  30 s
chip sign-off, ``--record``        4.2 GB   8 GB    511 s    0 s
=================================  =======  ======  =======  =======

The third row repaired a slip. A first call of the floorplan check with
``THREADS=1`` changed the stage stamps. It then ran synthesis and every stage
to placement again (0.4 GB, 25 s) without booking. The run above with
``THREADS=4`` put the stamps back and wrote a ``place.odb`` equal byte for byte
to the first. The tree, route and final stages were therefore not run again,
and the DEFs and the GDS kept the hashes that sign-off read. ``revb/flow.mk``
now says to keep ``THREADS`` the same on every call.

Stage figures
-------------

Timing is the stage's own, in ns, worst setup and hold of the ``func`` mode.
"Edges over" counts gcell edges over the router's adjusted capacity, all
with free tracks. The SRAM clock window is 0.600 +/- 0.100 ns.

=====================================  ======================  ======================
figure                                 compact, release 1.3    revision B, attempt 1
=====================================  ======================  ======================
synthesized cells                      32,134                  26,754
flip-flops, clock gates                7,048, 33               7,048, 76
floorplan utilisation                  62.0%                   60.2%
placed utilisation, check (62 to 68%)  63.9%                   62.2%
placement setup, slow                  +1.160                  +1.162
placement estimate, edges over         41 (48 tracks)          76 (108 tracks)
spare cells                            588 in 42 clusters      532 in 38 clusters
scan chains, lockup latches            8 of 881, 17            8 of 881, 16
tree buffers                           1,178                   1,333
``scan_en`` tree                       28 levels, 7,089 sinks  34 levels, 7,132 sinks
tree, repaired, slow                   +1.650, +0.201          +0.885, +0.148
tree, repaired, fast                   +3.412, +0.100          +3.572, +0.100
route, repaired, slow                  +1.674, +0.225          +1.560, +0.204
router overflow line, edges over       overflow 0, 47          overflow 0, 41
detailed route, antennas               0 violations, 0         0 violations, 0
extracted, slow                        +1.687, +0.154          +1.606, +0.179
extracted, fast                        +3.486, +0.057          +3.641, +0.065
extracted, shift and capture, slow     +17.537, +0.154         +17.426, +0.179
SRAM clock advance, extracted          0.551 to 0.633          0.540 to 0.638
instances at the final stage           40,112                  35,004
cell area after route                  1,620,689 um2 (65%)     1,584,138 um2 (64%)
=====================================  ======================  ======================

Every mode meets setup and hold at every stage. The worst slack above includes
every enable, because the kit's gate cell carries a setup and a hold check on
its ``GATE`` pin. The clock tree stage's repair left +0.885 ns at slow, on the
recovery path from ``u_clkrst/u_rst_core/stage2`` to
``u_banks/bank_regs[5].capture[28]``, and routing recovered it.

The tree builder rooted every gated net at one buffer. ``make
revb-gate-trees`` on the tree stage prints::

   gate_trees: cts, 76 gates, 76 drive a single root buffer, 0 drive their sinks bare
   gate_trees: cts, a gate stands 163.6 um at most from its sinks' centre (x plus y)

66 roots are ``sg13g2_buf_8``, 8 are ``buf_4`` and 2 are ``buf_2`` (the
16-flip-flop nets of ``vetoed_count`` and the merge close data). The final
stage reports the same. The clock tree stage's electrical report is empty. No
root of the window or history gates breaks the slew limit. Scan stitching found
the same five domains with the same counts as the compact core (5,878 on
``core_clk``), because the stitch follows a clock through a gate, and the
floorplan check passes all 42 of its items.

After placement the new gates stand up to 256 um (x plus y) from the centre of
their flip-flops, and the existing gates up to 557 um, as in the compact core
(524 um). The clock tree stage moves the gates toward their flip-flops.
Afterwards none stands more than 164 um from that centre
(``u_merge/u_merge_gate`` went from 557 to 135 um), against 241 um in the
compact core. No guide was changed for that reason.

Chip layout
-----------

The chip flow ran unchanged on revision B's core views, with the compact
die's 2350 um outline and 20 um channel. Its stages printed the same lines as
the compact chip's. The 55 pads stand in the same slots, the core sits at
(383.04, 383.04), 39 antenna diodes guard the core's inputs and the output
pads, global routing left no gcell edge over capacity, and the detailed
router finished with no violation and no antenna fault. The supply points
printed by the power grid stage equal the 16 points of ``[power]`` in the
chip's configuration. The fill came within 1 point of the compact chip's on
every layer over the die (Metal2 36.9% against 36.0%, TopMetal1 42.5%
against 42.4%).

Sign-off
--------

The first whole run of the core failed on one check, with the other 29
passing::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gunnlod_core-revb: run once with --record, and commit it
   SIGNOFF FAIL gunnlod_core-revb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check compares a run's main figures with ``runs/signoff.csv``, which
held no row for a configuration that had never run. The miss lies in the
record, not in the design. The core was signed off again with ``--record``,
which wrote its 14 figures to ``runs/signoff.csv``, and the chip ran with
``--record`` from the start. Of the 105 figures in the core's two reports, only
the simulator's wall time differs. The second run judged the same layout with
the same result. Both runs of record pass::

   SIGNOFF PASS gunnlod_core-revb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gunnlod-revb: 30 passed; not applicable: frozen, rebuilt, faults, record

The checks that no earlier run of revision B had made pass on both levels,
among them timing, crossings (with ``gl_afifo`` changed for three write
clocks), gate-level simulation and the equivalence of the routed netlist.
The chip's ``levels`` check found the core's report PASS. The excerpts of
both runs are ``runs/signoff_core_revb_first_layout.txt`` and
``runs/signoff_chip_revb_first_layout.txt``. They describe this first
layout, signed off under ``signoff/gunnlod_core_revb.toml`` and
``signoff/gunnlod_revb.toml``, which stood in the repository until revision
B became the compact die. A checkout of 87c3489 repeats them with ``make
revb-core-views revb-chip-gds``, then ``signoff run
signoff/gunnlod_core_revb.toml --record --out
build/signoff/gunnlod_core-revb`` and the same for ``gunnlod_revb.toml``.
The compact figures are those of release 1.3's compact sign-off.

==========================  ==============  ==============  ==============  ==============
figure                      compact core    rev. B core     compact chip    rev. B chip
==========================  ==============  ==============  ==============  ==============
verdict                     PASS, 29        PASS, 29        PASS, 30        PASS, 30
worst setup (ns)            +1.703          +1.538          +1.824          +2.181
worst hold (ns)             +0.050          +0.046          +0.379          +0.348
power (mW)                  27.435          14.579          61.318          48.461
power goal (mW)                             19.2                            53.1
IR drop, VDD                0.0861%         0.0693%         0.743%          0.395%
IR drop, VSS                0.0808%         0.0825%         0.328%          0.174%
IR drop limit               2%              2%              1%              1%
cell area (um2)             753,685         717,134
wire length (um)            2,596,051       2,357,069       16,612          16,604
DRC violations              0               0               0               0
==========================  ==============  ==============  ==============  ==============

Every mode meets setup and hold at every corner on both levels. The core's
worst setup is the recovery path from ``u_clkrst/u_rst_core/stage2`` to
``u_banks/bank_regs[5].capture[28]`` at slow, the path that the tree stage
left worst. Its worst hold is at fast, from ``u_sbuf/port_din[10]`` to the
slice buffer SRAM's ``A_DIN[10]``, the same kind of path as the compact
core's worst (``A_DIN[35]``, +0.050 ns). The chip's worst setup is at the
output ``out_d[0]`` and its worst hold at ``ring_load`` into the core. The
IR drop is static. The core is fed over its 21 pin shapes on TopMetal1, and
the chip at the supply pads' 8 points on each net. The chip's worst VDD
drop, 4.74 mV at the core, is about half the compact chip's 8.92 mV,
because the core draws 12.9 mW less.

The mutant check passes on both levels. The core keeps the compact core's
four survivors, with 93.3% of all mutants and 90.0% of the control mutants
killed. The chip keeps one, ``u_core.u_sort.entry_flush is never reset``,
with 96.7% and 95.0% killed, where the compact chip kept
``u_core.u_merge.flush_emit`` stuck at 0.

Power
-----

Sign-off's power check annotated 100% of 129,091 pins from the workload run on
the final netlist. That run printed ``BENCH PASS`` with 2,139 of 2,139 records,
as the compact core's did. Glitch power is left out in both, because the
activity comes from a run without cell delays.

=======================  ==========  ==========
figure (mW)              compact     revision B
=======================  ==========  ==========
core                     27.435      14.579
clock                    8.526       5.042
sequential               17.544      8.381
combinational            0.931       0.721
macros                   0.435       0.435
internal                 21.967      11.398
switching                5.457       3.170
leakage                  0.011       0.011
=======================  ==========  ==========

``make revb-power-units`` sums ``power/instances.tsv`` by unit. A flip-flop
counts as gated when its clock pin reaches a gate through buffers alone.
Units include their gates and SRAMs. Tree buffers are counted apart, below a
gate or free.

================  ========  ========  ==========  ===============  ===============
unit              compact   rev. B    flip-flops  gated, compact   gated, rev. B
================  ========  ========  ==========  ===============  ===============
u_coinc           4.113     1.003     893         0                838 (94%)
u_sort            2.501     1.791     1,089       648 (60%)        797 (73%)
u_lrx0            2.090     1.154     524         0                384 (73%)
u_lrx1            2.073     1.144     524         0                384 (73%)
u_sbuf            2.063     1.019     467         96 (21%)         356 (76%)
u_framer          1.502     0.387     348         0                296 (85%)
u_hist            1.288     0.564     1,470       1,296 (88%)      1,462 (99%)
u_merge           1.262     0.719     422         207 (49%)        323 (77%)
u_banks           0.989     0.983     931         816 (88%)        816 (88%)
u_ring            0.105     0.106     370         356 (96%)        356 (96%)
u_clkrst          0.050     0.054     10          0                0
tree, free        8.060     4.171
tree, below gate  0.375     0.693
repair, ports     0.566     0.421
spares            0.399     0.371
total             27.435    14.579    7,048       3,419 (49%)      6,012 (85%)
================  ========  ========  ==========  ===============  ===============

The 2,593 newly gated flip-flops are those of the run record *Revision B RTL*,
unit by unit. The flip-flops themselves fall from 17.099 to 8.000 mW, a saving
of 9.10 mW, inside the estimate of 8.7 to 9.5 mW in *Clocking plan, compact die
revision B*. The rest of the 12.86 mW comes from the tree. The gates take 2,593
sinks off the free tree and give it 43. The free tree falls from 8.06 to 4.17
mW, while the buffers below the gates, which switch only with their enables,
rise from 0.38 to 0.69 mW. The plan took no credit for either.

The chip's power check counts the core with the 14.58 mW of its own run.
Because the pads are unchanged, the chip falls by the core's saving.

=======================  ============  ============
figure (mW)              compact chip  rev. B chip
=======================  ============  ============
chip                     61.318        48.461
core                     27.435        14.579
pads                     33.884        33.883
=======================  ============  ============

Attempts
--------

Attempt 1 is the compact die's flow unchanged on revision B's netlist. No
second attempt was made, because its stage logs showed nothing that needed a
change. Three figures are closer to their limits than in the compact core, and
a change of the netlist should watch them:

- Placed utilisation is 62.2%, 0.2 points above the floor of the floorplan
  check, because the core keeps the compact outline with 5,380 fewer cells.
- The placement's route estimate has 76 edges over the adjusted capacity
  (41 in the compact core), all with free tracks. The router finished with
  no overflow and 41 such edges.
- Revision B has 76 spare flip-flops where the compact core has 84, because
  the spare clusters follow the units' cell counts.

Open
----

- The core's ``rtl`` check proved 7,018 of 7,019 registers' next states equal
  to the RTL and left ``u_hist.running[8]`` undecided. Its report gives the
  random simulation behind that register twice. The item ``random`` reads ``0
  differences from the RTL in 64 random runs of 20000 cycles``, and the note
  reads ``1 of 23384 compare points rest on 20000 random cycles``. The check's
  folder keeps the proof's files and ``points.txt`` but no log of the random
  runs. Neither figure can be traced to a log, and nothing shows that a random
  run ever set the bit. The check passes with the note ``not a full proof``,
  where the compact core's proved every register. The bench comparison's
  ``drops`` and ``capacity`` runs do set the bit, with equal streams on both
  RTLs (run record *Revision B RTL*, section Bench comparison).
- The record check compared nothing, since both runs of record wrote the
  rows it reads. It compares from the next run on.
- The core's density variant, the flat chip DRC and the hand-off were not
  run for revision B. The core's own ``drc`` note says density was not
  checked there, while the chip's ``drc`` checked density over the die.
- The own checks of the compact die were not run on revision B (feed points
  by their target, flat timing and EM, fill timing, scan flush through the
  core and the chip, scan capture patterns, the X check and the bench on
  the routed netlists).

Second layout, sharpened tree
-----------------------------

The clock slew check (run record Clock slew of revision B) found the first
layout 10 pins over the clocking plan's 150 ps at slow, below
``u_merge_gate`` and at the output of the test mux ``u_tm_lk1``. With the
compact die now revision B, ``make signoff-group-compact
SIGNOFF_FLAGS=--record`` ran the compact group of ``make signoff`` on the
layout scripts of ae75e0e, with the tree stage's ``CTS_CLOCK_SLEW`` at
0.135 ns, from 19:24 to 20:00 UTC on 2026-12-25. Synthesis, the floorplan and
placement kept their stamps, and the tree, route and final stages ran again.
Both levels sign off::

   SIGNOFF PASS gunnlod_core-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gunnlod-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

===========================  ===============  ===============  ===============  ===============
figure                       core, first      core, second     chip, first      chip, second
===========================  ===============  ===============  ===============  ===============
worst setup (ns)             +1.538           +1.695           +2.181           +2.093
worst hold (ns)              +0.046           +0.052           +0.348           +0.317
power (mW)                   14.579           14.774           48.461           48.657
IR drop, VDD                 0.0693%          0.0822%          0.395%           0.400%
cell area (um2)              717,134          716,443
wire length (um)             2,357,069        2,351,593        16,604           16,606
clock slew at slow (ns)      0.169            0.148
===========================  ===============  ===============  ===============  ===============

The larger roots below the gates draw 0.195 mW more in the core. Every own
check of the group that ran passed: clock slew (0.148 ns at slow, 0.111 ns at
typical, 0.091 ns at fast), shift crossings, feed points, EM and flat timing
(setup +1.695 ns, hold +0.053 ns), fill timing, the floorplan check, scan
flush through the core and the chip, scan capture through the pads, the X
check, the bench with its scatter assertion on the three netlists, the
proofs against release 1.2 and the bench comparison.

The step ``compact-docs`` failed on its new scan chain table, whose reader
did not take the placement log's form of the stitch lines, and the script was
corrected. While the density variant and the flat chip DRC ran, a make call
with the mission's settings on ``build/compact/core`` rebuilt that folder's
layout from the mission's RTL. Both runs were stopped, and their results are
left to the release 1.4 run. The sign-off folders and the record rows above
come from the revision B layout and were not touched. The pictures
``doc/images/compact_final.png`` and ``doc/images/compact_chip.png`` show
this layout.

.. image:: ../doc/images/compact_final.png
   :width: 400

.. image:: ../doc/images/compact_chip.png
   :width: 400
