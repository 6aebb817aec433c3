Revision B RTL
==============

Revision B's RTL is release 1.2's patched RTL with 43 clock gates added, as the
clocking plan (*Clocking plan, compact die revision B*) describes. The changes
are the patch series in ``revb/patches``. ``make revb-src`` copies
``build/eco/src`` to ``build/revb/src`` and applies the patches in name order
with ``patch -p1`` and no fuzz. It stops on the first patch that does not apply
exactly, and it stamps the copy with the ECO copy's stamp and the hash of every
patch. A second call with nothing changed then only prints ``revb-src:
build/revb/src is up to date``. ``rtl/`` and ``build/eco/src`` stay as they
are.

Everything below was run at commit 8504638 on 2026-12-25, with 4 threads or
fewer. A copy of the patches in a scratch folder with one context line of
``30_coinc_gates.patch`` changed stopped the script (``revb-src: FAIL:
.../30_coinc_gates.patch does not apply``, exit 1). Before fuzz was turned
off the same copy applied. Layout, power and sign-off of revision B were not run.

The test-mode proof, the unit proofs and the count of ``u_hist.running[8]``
came later. They were run on the same day at commit a32de7d, with 8 threads
for equivalence and two bench runs at a time, in a build folder seeded with
the ``build/eco`` and ``build/revb`` of revision B's layout run.

Patches
-------

==============================  ===============================================
patch                           change
==============================  ===============================================
``10_scan_enable_ports``        ``scan_en`` input on ``gl_afifo``, ``gl_lrx``,
                                ``gl_framer`` and ``gl_coinc``, wired from the
                                core's ``scan_en``
``20_fifo_entry_gates``         one gate an entry in ``gl_afifo``, so 8 in each
                                receiver and 8 in the framer
``30_coinc_gates``              input, window in two bit slices, history and
                                ``vetoed_count``
``40_sort_gates``               close queue and read pass
``50_slicebuf_gates``           descriptor queue and one gate for each of the 4
                                output FIFO entries
``60_merge_gates``              ``slice_count``, status counters and close data
``70_hist_gates``               step, group select, lanes and offsets
``90_bench_output_stream``      the bench's ``--stream`` option and
                                ``tb/output_stream.sv``, which writes every
                                change of ``out_d``, ``out_frame`` and
                                ``ring_out`` with its time
==============================  ===============================================

Each gate's enable is the load condition that release 1.2 already has for its
group, and each gated group lost its hold branch. The arrays that are now
written on several gated clocks (``storage``, ``fifo_*``, ``window_hit``) keep
their names and carry a lint waiver for Verilator's MULTIDRIVEN warning. The
constraints' name patterns therefore still match.

Gated flip-flops
----------------

``make revb-gated-flops`` synthesizes both RTLs and counts, by unit, the
flip-flops whose clock pin hangs on a gate that release 1.2 does not have.

==========  =====  ==========
unit        gates  flip-flops
==========  =====  ==========
u_coinc     5      838
u_framer    8      296
u_hist      4      166
u_lrx0      8      384
u_lrx1      8      384
u_merge     3      116
u_sbuf      5      260
u_sort      2      149
total       43     2,593
==========  =====  ==========

The smallest gated nets have 16 flip-flops (``vetoed_count``, the close
data) and the largest 263 (the lower window slice).

======================  ===========  ============
synthesis               release 1.2  revision B
======================  ===========  ============
cells                   32,134       26,754
flip-flops              7,048        7,048
clock gates             33           76
area                    1,438,423    1,394,563
                        um2          um2
estimated worst slack   -0.72 ns     -0.69 ns
======================  ===========  ============

The 5,380 fewer cells are the hold muxes of the gated groups. The worst
estimated path in both runs from the input ``ring_load`` into
``u_ring/shift_register``, which revision B does not touch. The estimate takes
the clocks as ideal and does not time the new enables against their gates.

Equivalence
-----------

The equivalence tool compares a netlist with an RTL reference, and it reads
no RTL as the second design. Revision B's RTL was therefore proved through
its synthesized core in two steps. ``make revb-equivalence`` runs both,
then repeats the first in test mode, and ``make revb-equivalence-paired``
tries the register-for-register form.

======================  =================================  ====================================
job                     claim                              verdict
======================  =================================  ====================================
``revb_release``        revision B's core against release  proved (exit 0) in 9 s, 2,426
                        1.2's RTL, new gates read as       compare points: 15 outputs, 2,312
                        enables, from the first frame,     macro pins and 99 register inputs
                        registers matched by the tool
``revb_own``            revision B's core against its own  proved (exit 0) in 3 s, 2,555
                        RTL, same claim, gates compared    compare points
                        as cells
``revb_test_mode``      as ``revb_release``, with          proved (exit 0) in 8 s, 2,426
                        ``test_mode`` at 1 and             compare points
                        ``scan_en`` at 0
``revb_paired``         as ``revb_release``, each          undecided (exit 2): the registers
                        register paired by name            do not pair one to one, the data
                                                           of ``u_merge/close_valid`` differs
                                                           with registers that no name pairs
======================  =================================  ====================================

The two proofs together make revision B's RTL equal to release 1.2's at the
outputs and macro pins. Every proof holds ``scan_en`` at 0, lets an x of the
reference take any value, and does not look for glitches on clocks and
resets. All but ``revb_test_mode`` hold ``test_mode`` at 0.

In test mode every domain runs on ``core_clk`` and the reset synchronizers
pass ``rst_n``, in both designs, and the new gates still take their
functional enables because ``scan_en`` is 0. That is the state of a scan
capture cycle. The job was seen to fail once. In a scratch copy of release
1.2's RTL, the ring clock's test mux was held on ``ring_clk``
(``.sel (1'b0)`` in ``gl_clkrst``), and the same job, typed by hand on that
reference, ended not equivalent (exit 1) after 17 s, with a difference at
``u_banks.u_bank4.u_mem.A_WEN`` in frame 29. Scan shift (``scan_en`` at 1)
is still not proved.

The register-for-register form is undecided. With registers paired by name the
tool keeps the reference's x values free (it refuses to treat them as
don't-care there), and it reports 213 reference registers that nothing reads
and that synthesis drops. The same paired job of release 1.2's RTL against
release 1.2's own synthesized core ends with the same verdict on the same
register. The paired form therefore cannot decide this design, with or without
the new gates. The tool's lines are in ``tools/logs/README.rst``.

The proof does fail on a broken patch. A copy of ``60_merge_gates.patch`` in
a scratch folder, with the ``slice_count`` gate's enable cut to ``write``
alone, was built with ``REVB_PATCHES``, ``REVB_SRC``, ``REVB_CORE`` and
``EQ`` pointed at scratch folders. ``revb_release`` ended not equivalent
(exit 1) after 26 s, with a difference at ``u_bank6``'s ``A_ADDR[0]`` in
frame 82 and the suspect cell ``u_merge/u_count_gate``.

Unit proofs
-----------

The register-for-register form does decide when each unit is taken alone.
``make revb-equivalence-units`` synthesizes each unit that got new gates on
its own, with the unit as the top and every register kept, and proves it
against the same module of release 1.2's RTL with registers paired by name,
new gates read as enables and ``scan_en`` at 0. ``gl_afifo`` runs at the
receivers' width (48 bits) and at the framer's (37 bits), and ``gl_sort`` and
``gl_hist`` at the core's ``NBINS`` of 36. Release 1.2's ``gl_afifo`` and
``gl_coinc`` have no ``scan_en`` port. The target gives their references one
that drives nothing, because the tool refuses a port that only one design
has.

.. code-block:: sh

   make revb-equivalence-units THREADS=8

======================  ==========  ===========  ==============  =========
unit                    registers   clock gates  verdict         wall time
                        paired      (new)
======================  ==========  ===========  ==============  =========
``gl_afifo`` (48 bits)  421         8 (8)        equal (exit 0)  1 s
``gl_afifo`` (37 bits)  333         8 (8)        equal (exit 0)  1 s
``gl_coinc``            893         5 (5)        equal (exit 0)  1 s
``gl_sort``             1,089       4 (2)        equal (exit 0)  2 s
``gl_slicebuf``         467         7 (5)        equal (exit 0)  0 s
``gl_merge``            434         7 (3)        equal (exit 0)  1 s
``gl_hist``             1,623       8 (4)        equal (exit 0)  1 s
======================  ==========  ===========  ==============  =========

The target took 9 s in all. The new gates add up to 43, counting
``gl_afifo`` at 48 bits twice (``u_lrx0``, ``u_lrx1``) and at 37 bits once
(``u_framer``). Every register of revision B's units found a partner. Of
the reference registers, 73 bits in ``gl_sort`` and 1 in ``gl_coinc`` have
no partner, since synthesis does not keep them, and the paired proof still
passes. The compact core, built from release 1.2's RTL, has the same 1,089
flip-flops in ``u_sort`` (run record *Revision B layout*, section Power).

The proof of ``gl_hist`` pairs ``running[8]``, the register that sign-off's
``rtl`` check left undecided, and proves its next state equal to release
1.2's. It does so on revision B's synthesis of the unit, not on the laid-out
core that sign-off judged.

The target was seen to fail on the broken ``60_merge_gates.patch`` above,
built with ``REVB_PATCHES``, ``REVB_SRC``, ``REVB_CORE`` and ``EQ`` in
scratch folders. ``gl_merge`` ended not equal (exit 1) after 1 s, with a
difference at ``close_coarse[0]`` in frame 11 and the suspect cell
``u_count_gate/u_cell``. The other six units were still proved and listed,
and make stopped with exit 2.

Bench comparison
----------------

``make revb-bench-compare`` runs every bench run of the copy's
``design.json`` and sign-off's three extra runs (``close_phase``,
``lag_hold``, ``close_hold``) on both RTLs, with the scatter and shadow
assertions and the output stream capture. Both designs take the bench, the
vectors and the scripts of ``build/revb/src``, and release 1.2's RTL comes
in through ``--rtl``. Only the RTL differs. The target fails unless every
run passes on both and each pair of streams is byte for byte equal.

All 16 runs passed on both designs, with equal streams, in the four-state
simulator (47 s) and in Verilator (``REVB_BENCH_SIM=verilator``, 30 s).

==============  ===================  ==================
run             stream lines,        stream lines,
                four-state           Verilator
==============  ===================  ==================
workload        6,645                6,644
rate            6,146                6,145
drops           12,249               12,248
links           387                  386
jumps           457                  456
idle            220                  219
reset           1,405                1,404
domain_resets   2,454                2,453
ring            1,340                1,339
backpressure    3,155                3,154
scanner         304                  303
capacity        2,804                2,803
pileup          1,212                1,211
close_phase     921                  920
lag_hold        27                   26
close_hold      167                  166
==============  ===================  ==================

The four-state streams hold one line more, because ``ring_out`` starts at x
there and falls to 0 at 250 ns, while Verilator starts it at 0.

The scatter check saw every bank write 3 cycles after the merge register in
every run on both designs (bound 4).

The comparison also counts how often ``u_hist.running[8]`` is set, because that
bit rests on no proof of the laid-out core. It is bit 8 of the prefix sum and
is set only once a slice's prefix reaches 256 hits. A probe in the bench copy
(``tb/hist_running.sv``, bound to ``dut.u_core.u_hist.running[8]`` by the bench
patch) counts its rises and the ``u_hist`` clock cycles in which it is set, and
writes them for every run. The target fails if either design's ``drops`` run
never sets the bit (``REVB_RUNNING_RUN`` names another run). Only two runs set
it, with the same counts on both designs and in both simulators:

===========  ====================  ====================
run          revision B, rises     release 1.2, rises
             and cycles set        and cycles set
===========  ====================  ====================
drops        1, 4                  1, 4
capacity     2, 9                  2, 9
===========  ====================  ====================

.. code-block:: sh

   make revb-bench-compare REVB_BENCH_RUNS=drops
   make revb-bench-compare REVB_BENCH_RUNS=drops REVB_BENCH_SIM=verilator
   make revb-bench-compare
   make revb-bench-compare REVB_BENCH_SIM=verilator

The ``drops`` run alone took 3 s in the four-state simulator and 15 s in
Verilator, most of it the build. The whole comparison passed again in both
(43 s and 31 s), with the stream line counts of the table above. The other
14 runs never set the bit. With ``REVB_BENCH_RUNS='drops idle'`` and
``REVB_RUNNING_RUN=idle`` the target failed as it should::

   bench compare: idle: u_hist.running[8] never set in revb
   bench compare: idle: u_hist.running[8] never set in release
   BENCH COMPARE FAIL

With the same broken patch, the target failed (``BENCH COMPARE FAIL``).
Revision B failed 15 of the 16 runs, the first error of ``close_phase`` being
``expected header coarse 1f8 count 1 flags 0 ... got header coarse 1f4 count
1 flags 2``, and 15 stream pairs differed. Only ``lag_hold``, with 2 writes,
passed with equal streams.

Open
----

- Layout, power and sign-off of revision B were not run. The saving of 8.7
  to 9.5 mW is still the plan's estimate.
- The new enable paths are not timed. Neither is the slice close bound on
  gate-level timing.
- Revision B has no sign-off configuration yet, and its scan capture patterns
  have not been made.
- Every proof holds ``scan_en`` at 0. Scan shift is covered only by the
  argument of the plan. Test mode with ``scan_en`` at 0, the state of a
  capture cycle, is proved by ``revb_test_mode``.
- The unit proofs judge revision B's synthesis of each unit, not the laid-out
  core. They do not close the point that sign-off's ``rtl`` check left open on
  ``u_hist.running[8]``.
