Timing constraints
==================

Gunnlod-EVB has five mutually asynchronous clocks and three modes, and is
timed at two levels: the hardened core and the chip around it. Each level
has one SDC, ``constraints/gunnlod_core.sdc`` for the core partition and
``constraints/gunnlod.sdc`` for the chip. Both are arranged by
clock and interface, and both take their mode from the Tcl or environment
variable ``SIGNOFF_MODE``, which sign-off sets for each ``[[mode]]``. When
you time a level yourself, you select the mode with the same variable. The
core's port budgets are the chip's budgets at the pins, widened by the skew
that the pads add between a data pin and its clock pin.

Modes
-----

=========  ===========  ==========  =========  ====================================
mode       test_mode    scan_en     core_clk   other clocks
=========  ===========  ==========  =========  ====================================
func       0            0           8.51 ns    lk0_clk, lk1_clk, host_clk 10 ns;
                                               ring_clk 100 ns; out_clk generated
shift      1            1           40 ns      none; at the chip core_clk on every
                                               clock pin
capture    1            0           40 ns      as shift
=========  ===========  ==========  =========  ====================================

Both pins are held by case analysis in every sign-off mode. In test mode the
kit muxes ``u_clkrst/u_tm_*`` put every domain on ``core_clk``. The core's
shift and capture modes therefore have ``core_clk`` as their only clock, and
``out_clk`` is generated from it. Former crossings are then paths of one clock
with their hold checks, and get no exception.

The chip's Liberty view of the core is written in func mode. In the chip's test
modes the tester drives all five clock pins with one 40 ns clock, ``core_clk``,
so that every arc of the view stays timed within one clock. The core's own test
modes time what lies behind the pins.

Mode of the flow
~~~~~~~~~~~~~~~~

If you leave ``SIGNOFF_MODE`` unset, both SDCs take func, and so does the flow.
Func timing already holds every shift step inside a domain, and repair fixes
its hold, because the kit's scan flip-flops check SCD against the clock
whatever SCE is. Two kinds of hold are left to the test modes: a chain's first
flip-flop against the tester's input, which is seen only in shift, and the
paths between the test-mode clock trees that are crossings in func, which are
seen only in capture. For those you run a hold repair with
``SIGNOFF_MODE=shift`` and one with ``SIGNOFF_MODE=capture``.

Clocks
------

=========  ========  ==================  ======================================
clock      period    setup / hold unc.   source
=========  ========  ==================  ======================================
core_clk   8.51 ns   0.256 / 0.05 ns     port ``core_clk``
lk0_clk    10.0 ns   0.30 / 0.05 ns      port ``lk0_clk``
lk1_clk    10.0 ns   0.30 / 0.05 ns      port ``lk1_clk``
host_clk   10.0 ns   0.30 / 0.05 ns      port ``host_clk``
out_clk    10.0 ns   0.30 / 0.05 ns      generated from ``host_clk`` on port
                                         ``out_clk``
ring_clk   100 ns    3.0 / 0.05 ns       port ``ring_clk``
=========  ========  ==================  ======================================

In shift and capture every clock has a setup uncertainty of 1.2 ns. Both
levels derate every cell and net by 5% early and late.

Core port budgets
-----------------

Every core budget counts from the clock at the core's own clock port
(``against = "pin"``), because each chip budget counts from the clock at its
pad, and the pads are the only cells between the two. No core budget counts
from the mean arrival at the registers. The SDC therefore does not use
``at_mean_arrival`` and needs no second reading after the clock tree.

The pads' delays below are from ``constraints/pad_budgets.tcl``, with the board
driving each input pad from ``sg13g2_buf_4``, 40 fF on an input pad's ``p2c``
and 8 pF on an output pad's ``pad``:

=======  ======================  ======================  ==========================
corner   sg13g2_IOPadIn rise     sg13g2_IOPadIn fall     sg13g2_IOPadOut30mA rise /
                                                         fall
=======  ======================  ======================  ==========================
slow     0.150 ns                0.808 ns                3.927 / 3.728 ns
typical  0.095 ns                0.516 ns                2.407 / 2.071 ns
fast     0.061 ns                0.335 ns                1.723 / 1.368 ns
=======  ======================  ======================  ==========================

A data pad and its clock pad are of one type. Their delays cancel but for the
edge and the derate. The input pad's fall is five times its rise, and the clock
arrives on a rise. For setup the data takes its later edge with the late derate
(1.05) and the clock its rise with the early derate (0.95). Hold takes the
reverse. A forwarded clock (``out_clk``) passes an output pad like its data. An
input clock (``ring_clk``, ``core_clk`` in test) passes an input pad while the
data leaves through an output pad. The worst corner sets each skew. In the
table below you get each core budget by adding the skew to the chip budget and
rounding outward:

=============================  ===============  ================  ==================
ports, clock                   chip (min, max)  skew (hold,       core (min, max)
                                                setup)
=============================  ===============  ================  ==================
lk0_d, lk1_d, frames; lkN_clk  1.0, 4.5 ns      -0.015, +0.706    0.98, 5.21 ns
ring_in, ring_load; ring_clk   0.0, 45.0 ns     -0.015, +0.706    -0.02, 45.71 ns
out_d, out_frame; out_clk      0.0, 4.0 ns      -0.582, +0.402    -0.59, 4.41 ns
ring_out; ring_clk             0.0, 45.0 ns     +1.234, +3.981    1.23, 48.99 ns
test inputs; core_clk          0.0, 10.0 ns     -0.015, +0.706    -0.02, 10.71 ns
test outputs; core_clk         0.0, 10.0 ns     +1.234, +3.981    1.23, 13.99 ns
=============================  ===============  ================  ==================

The test rows cover the link data and frame pins, ``ring_in``, ``ring_load``
and ``rst_n`` as inputs, and ``out_d``, ``out_frame`` and ``ring_out`` as
outputs, all against ``core_clk``, which the tester drives. The tester may
change each input anywhere from the rise of ``core_clk`` at the chip pin to 10
ns after it, and strobes each output 10 ns before the next rise. An input that
changes with the clock edge needs about 3 ns of hold delay behind its pad
against the 2.5 ns test-mode clock insertion. On a chain entry and on
``rst_n``, that delay lies on wires that func also times. Note the ``out_d``
hold budget. Data must leave the core 0.59 ns after ``out_clk``, because a data
pad's fall with the early derate leads the clock pad's rise with the late
derate by 0.58 ns at the slow corner.

Drivers and loads
~~~~~~~~~~~~~~~~~

The chip takes the board's ``sg13g2_buf_4`` and 8 pF. At the core, each input
is driven by ``sg13g2_buf_2``. The input pad's ``p2c`` pin changes its delay by
1.2 (rise) and 1.6 (fall) ns/pF at the slow corner, and ``sg13g2_buf_2`` by 2.3
and 2.1. ``sg13g2_buf_2`` is therefore the strongest kit buffer that drives no
harder than the pad on either edge. Each core output carries 80 fF: the output
pad's ``c2p`` pin (41.8 fF at the fast corner) and 200 um of wire at 0.173
fF/um. The chip's timing views are written with ``CORE_VIEW=1``, which drops
the driving cells, since the chip's pads drive the core themselves.
``CORE_VIEW`` also drops the generated ``out_clk``, so that the view keeps the
arc from ``host_clk`` to ``out_clk`` and the chip generates ``out_clk`` at its
pad.

Crossings
---------

Every crossing has ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold`` in func, and none has a clock group or a plain false
path. A crossing other than a Gray code is bounded by one destination period,
the upper limit that the specification allows (Clocks and modes).

A Gray code is bounded more tightly. With a bound of one destination period, a
pointer from ``core_clk`` (8.51 ns) into a 10 ns clock can have bit 0 land 9.4
ns after its edge and bit 1 of the next code 8.51 + 0.5 ns after it. The
destination then samples a code that was never written. Every bit of a code
must land before any bit of the next. The bound is therefore the shorter of the
two periods less 1.0 ns for the skew of the launch and capture clocks:
8.51 - 1.0 = 7.51 ns for every Gray pointer and Gray count here.

=================================  ====================  =======  ============  ====================
registers (from)                   clocks                bound    scheme        to
=================================  ====================  =======  ============  ====================
``u_lrx*/u_fifo/write_gray``       lkN to core           7.51 ns  synchroniser  ``u_sync_wptr``
``u_lrx*/u_fifo/read_gray``        core to lkN           7.51 ns  synchroniser  ``u_sync_rptr``
``u_lrx*/frame_err_gray``          lkN to core           7.51 ns  synchroniser  ``u_sync_frame_err``
``u_lrx*/overrun_gray``            lkN to core           7.51 ns  synchroniser  ``u_sync_overrun``
``u_framer/u_records/write_gray``  core to host          7.51 ns  synchroniser  ``u_sync_wptr``
``u_framer/u_records/read_gray``   host to core          7.51 ns  synchroniser  ``u_sync_rptr``
``u_lrx*/u_fifo/storage``          lkN to core           8.51 ns  qualified     the head's readers
``u_framer/u_records/storage``     core to host          10.0 ns  qualified     the head's readers
``u_ring/load_toggle``             ring to core          8.51 ns  synchroniser  ``u_sync_load``
``u_ring/acknowledge``             core to ring          100 ns   synchroniser  ``u_sync_ack``
``u_ring/shadow``                  ring to core          8.51 ns  qualified     ``configuration``
``u_ring/holding``                 core to ring          100 ns   qualified     ``shift_register``
``rst_n`` (port)                   every domain          7.51 ns  reset (func)  each ``gl_rstsync``
``u_clkrst/u_rst_*/stage2``        one domain to others  8.51 ns  reset (func)  ``u_sync_*_alive``
=================================  ====================  =======  ============  ====================

The reasons:

- A FIFO word is written two destination edges or more before its write pointer
  arrives, and stays until its read pointer passes back. One destination period
  therefore bounds it.
- The ring's shadow is written before its load toggle arrives and holds
  until the next acknowledged load. The holding register is written before
  the acknowledge returns and a load reads it only after that.
- ``rst_n`` clears every domain at once and each domain releases it through
  its own synchroniser. Each domain's synchronised reset also clears the
  other domains' ``u_sync_*_alive`` flags, which release it in two stages of
  their own clock. Both paths are bounded by the shortest period and have no
  removal check.
- In shift and capture the tester drives ``rst_n`` on ``core_clk`` and the
  reset synchronisers are bypassed. ``rst_n`` therefore has an input delay
  there, and its crossing entry is of scheme ``other``.
- The reset assertion bound is one requirement for both levels. It is 8.51 ns
  from the chip pin ``rst_n`` to the clear of each reset synchroniser. The pad
  takes 1.0 ns of it at most (0.62 ns measured at the slow corner), and the
  core bounds its share at 7.51 ns from its port. Because the core's view
  carries that share as the check on its ``rst_n`` pin, the chip bounds the
  whole 8.51 ns to that pin. Flat timing applies the core's 7.51 ns from the
  chip pin, the stricter reading, and the path meets it.

Two further bounds apply only once the chains are stitched, since a chain
carries no data outside shift. A chain that enters from a link data pin
(``lk0_d[0]`` to ``lk0_d[5]``, ``lk1_d[0]``, ``lk1_d[1]``) may start in
another domain, and a scan lockup latch (``sg13g2_dllrq_1``) joins two
domains. The lockup latch's path is bounded by one core period, and the
chain entry by the test period (below), both with no hold check in func. Each lockup latch is listed as an allowed latch.

The scan-entry bound is one requirement for both levels. A chain carries data
only in shift, where the 40 ns test clock and the tester's 0 to 10 ns budget
time its entry, hold delay included. Outside shift ``scan_en`` deselects every
first scan input, and the entry carries nothing. It is bounded by the test
period, 40 ns, from the link clock's edge at the chip pin to the chain's first
SCD pin, input delay included, and has no hold check. The core's input budget
(5.21 ns: the chip's 4.5 ns and the pad) starts it. Core and chip therefore
state the same figure. A bound of one core period cannot hold both levels,
because the chip's 4.5 ns budget, the pad's 0.95 ns and the shift-mode hold
delay of about 2.9 ns behind it reach 8.4 ns before the first scan flip-flop's
setup. A chain never begins on its entry pin's own link clock. The scan stitch
moves a band's first run of that domain behind the next run, and stops if any
chain still begins there. The bound and its hold exception therefore always
join two clocks.

The chip sees the crossings only as the core's view gives them. It bounds
``rst_n`` at the core's pin by the whole 8.51 ns, with no hold check, and its
crossing entry is of scheme ``other``, since the reset synchronisers lie
inside the core.

The core's view also carries a check on each link data pin against the clock
of the register where that pin's scan chain begins (``core_clk``,
``ring_clk`` or the other link's clock). The chip bounds each such entry by
40 ns, the core's bound, whatever its destination clock, with no hold check,
from the link data ports to that clock alone. Each link's own clock keeps its
input delay as the only constraint on the link's data. The crossing entry for
these pins is of scheme ``other``.

Runs
----

===================================================================  ===================================  ================================
run                                                                  netlist                              result
===================================================================  ===================================  ================================
core ``--early`` (sdc, constrained, exceptions; 3 modes, 3 corners)  synthesized core                     PARTIAL; all pass, 28 exceptions
core ``--early``                                                     flow's placed core, chains stitched  PARTIAL; all pass, 32 exceptions
core ``--only crossings``                                            synthesized core                     PASS, 15 items
core ``--only crossings``                                            flow's placed core                   FAIL, 2 of 13 items
chip ``--early`` with the flow's views of the placed core            flow's chip netlist                  PARTIAL; all pass
chip ``--only crossings``, same views                                flow's placed chip                   PASS, 7 items
core and chip ``--only bench``                                       RTL                                  PASS
core whole sign-off, release run (commit 54f5264)                    routed core                          SIGNOFF PASS; crossings 13 of 13
chip whole sign-off, release run (commit 54f5264)                    routed chip on the core's views      SIGNOFF PASS; crossings 8 of 8
===================================================================  ===================================  ================================

In func on both core netlists, ``report_checks`` between each pair of clocks
finds every path in the path delay group. No crossing is left to the clocks'
edges. The placed core fails crossings at two synchronisers whose first
stage drives a scan lockup latch as well as its second stage
(``u_clkrst/u_rst_ring`` and ``u_lrx1/u_fifo/u_sync_read_alive``). A chain
may leave a synchroniser's first stage only into another scan flip-flop.

Synthesis matches each ``*`` of a name to one level only, where the layout's
timer matches any depth. When you add a name to an SDC, give nested cells at
each depth that they have, as the SDCs do.

The placed-core failure above was mended in the scan stitch. On the routed
layouts of the release run (commit 54f5264) both whole sign-off runs pass.
Flat timing of the two levels together missed by 0.499 ns in func at the
slow corner on four scan entries and the reset assertion, when the entries
were bounded at one core period. With the bounds above, one for both levels,
flat timing passes in every mode at slow and fast (Flat timing runs). In the
release run its worst setup is +1.346 ns (func, slow) and its worst hold
+0.074 ns (fast).
