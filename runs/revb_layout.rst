Revision B layout
=================

Revision B's core was laid out once on the compact die's flow and settings,
and sign-off's power check was run on the result. The core draws 14.579 mW
on sign-off's workload, against 27.435 mW for release 1.3's compact core and
a goal of at most 19.2 mW. No whole sign-off of revision B has run, and the
chip has not been laid out, so the chip's goal of 53.1 mW is not measured.

What ran
--------

The run used this branch's working tree at commit 1fd1db3 with
``revb/flow.mk`` as committed in 7f38e3a, on 2026-12-25. The heavy steps
booked their memory in the release run's pool (40 GB budget) and ran on 4
threads, with one slip described below the table:

.. code-block:: sh

   make revb-core-gds THREADS=4
   signoff run signoff/gunnlod_core_revb.toml --only power \
       --out build/signoff/gunnlod_core-revb_power
   make revb-core-check-floorplan THREADS=4
   make revb-gate-trees GATE_STAGE=place   # and cts, final
   make revb-power-units REVB_POWER_BEFORE=<copy of the compact core's sign-off run>

``make revb-core-gds`` synthesizes ``build/revb/src`` into
``build/revb/core`` and runs every stage to the streamed layout. The compact
figures below are from release 1.3's compact run (commit 19479e1), its stage
logs and its sign-off folder.

=================================  =======  ======  ======  =======
step                               peak     booked  wall    waited
=================================  =======  ======  ======  =======
layout, synthesis to GDS           5.8 GB   6 GB    406 s   6,950 s
sign-off ``power``                 1.8 GB   6 GB    110 s   0 s
synthesis to placement, again      0.4 GB   6 GB    20 s    0 s
floorplan check                    0.0 GB   6 GB    5 s     1,080 s
=================================  =======  ======  ======  =======

The third row repaired a slip. A first call of the floorplan check with
``THREADS=1`` changed the stage stamps, so it ran synthesis and every stage
to placement again (0.4 GB, 25 s) without booking. The run above with
``THREADS=4`` put the stamps back and wrote a ``place.odb`` equal byte for
byte to the first, so the tree, route and final stages were not run again,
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

Every mode meets setup and hold at every stage. The kit's gate cell carries
a setup and a hold check on its ``GATE`` pin, so the worst slack above
includes every enable. The clock tree stage's repair left +0.885 ns at slow,
on the recovery path from ``u_clkrst/u_rst_core/stage2`` to
``u_banks/bank_regs[5].capture[28]``, and routing recovered it.

The tree builder rooted every gated net at one buffer. ``make
revb-gate-trees`` on the tree stage prints::

   gate_trees: cts, 76 gates, 76 drive a single root buffer, 0 drive their sinks bare
   gate_trees: cts, a gate stands 163.6 um at most from its sinks' centre (x plus y)

66 roots are ``sg13g2_buf_8``, 8 are ``buf_4`` and 2 are ``buf_2`` (the
16-flip-flop nets of ``vetoed_count`` and the merge close data). The final
stage reports the same. The clock tree stage's electrical report is empty, so
no root of the window or history gates breaks the slew limit. Scan stitching
found the same five domains with the same counts as the compact core (5,878
on ``core_clk``), because the stitch follows a clock through a gate, and the
floorplan check passes all 42 of its items.

After placement the new gates stand up to 256 um (x plus y) from the centre
of their flip-flops, and the existing gates up to 557 um, as in the compact
core (524 um). The clock tree stage moves the gates toward their flip-flops,
so afterwards none stands more than 164 um from that centre
(``u_merge/u_merge_gate`` went from 557 to 135 um), against 241 um in the
compact core. No guide was changed for that reason.

Power
-----

Sign-off's power check annotated 100% of 129,091 pins from the workload run
on the final netlist. That run printed ``BENCH PASS`` with 2,139 of 2,139
records, as the compact core's did. The activity comes from a run without
cell delays, so glitch power is left out in both.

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

The 2,593 newly gated flip-flops are those of the run record *Revision B
RTL*, unit by unit.
The flip-flops themselves fall from 17.099 to 8.000 mW, a saving of 9.10 mW,
inside the estimate of 8.7 to 9.5 mW in *Clocking plan, compact die
revision B*. The rest of the 12.86 mW comes
from the tree. The gates take 2,593 sinks off the free tree and give it 43,
so the free tree falls from 8.06 to 4.17 mW, while the buffers below the
gates, which switch only with their enables, rise from 0.38 to 0.69 mW. The
plan took no credit for either.

Attempts
--------

Attempt 1 is the compact die's flow unchanged on revision B's netlist. Its
stage logs showed nothing that needed a change, so no second attempt was
made. Three figures are closer to their limits than in the compact core, and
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

- No whole sign-off of revision B has run. Only the ``power`` check ran, and
  the goals check did not, so the 19.2 mW goal was compared by hand.
- The chip was not laid out, so the chip's power is not measured. With the
  rest of the compact chip unchanged it would be about 61.318 - 12.856 =
  48.5 mW, an estimate only.
- Sign-off's timing, crossings (``gl_afifo`` changed for three write
  clocks), gate-level simulation and equivalence of the routed netlist were
  not run, and the scan capture patterns were not made again.
