Revision B clock slew
=====================

The clocking plan of revision B sets a slew target of 150 ps at the slow
corner on every pin of the clock network. Revision B's signed-off layout
missed it on 10 pins, all at the slow corner, with 0.169 ns at worst. The
tree stage now sharpens every clock net over ``CTS_CLOCK_SLEW`` (0.135 ns on
revision B), and a new layout of the core meets the target at every corner
and in every mode, with 0.148 ns at worst. Setup and hold of the new layout
both improve on sign-off's slack check.

What ran
--------

``make checks-clock-slew`` reads the slew at every pin of the clock network
in one session a corner and mode: the clock ports, every buffer and
inverter, the test-mode muxes, the clock gates' inputs and outputs, and the
clock pins of every flip-flop, lockup latch and SRAM. It judges rise and
fall on the late side against ``CLOCK_SLEW_TARGET`` (0.150 ns) at every
corner.

.. code-block:: sh

   make compact-clock-slew COMPACT_CORE=build/revb/core \
       COMPACT_CORE_OUT=build/signoff/gunnlod_core-revb
   make revb-core-final THREADS=4
   signoff run signoff/gunnlod_core_revb.toml --only parasitics,slack,electrical \
       --out build/signoff/clock_try
   make compact-clock-slew COMPACT_CORE=build/revb/core \
       COMPACT_CORE_OUT=build/signoff/clock_try

The first line measured the layout of the revision B record (``final.def``
508be37f) on its sign-off's SPEF. The new layout was built from the working
tree of commit ab5145a, whose tree stage differs from the one that ran only
in its header comment, so a rebuild at that commit runs the tree stage again.
Its ``final.def`` is 4675cb58. The tree stage was judged by the same check on
``cts.odb`` with ``CLOCK_SLEW_SPEF_DIR`` empty, which estimates the wires
from placement.

Cause
-----

The check on the signed-off layout printed::

   clock_slew: func slow_1p08V_125C 10008 pins (6 port, 2688 buffer, 12 mux, 152 gate, 7124 flop, 16 latch, 10 sram), worst 0.169 ns at clkbuf_leaf_6_u_merge__0006_/A (buffer)
   clock_slew: func slow_1p08V_125C FAIL, 10 pins over 0.150 ns

Nine of the ten pins lie on one net below ``u_merge/u_merge_gate``, a gate
of release 1.2. Its root ``sg13g2_buf_8`` drives seven leaf buffers spread
over a box of 738 by 309 um. The tenth is the output of the test-mode mux
``u_clkrst/u_tm_lk1/u_cell`` (``sg13g2_mux2_2``), which drives the root of
the ``lk1_clk`` tree 285 um away at 0.152 ns. The tree builder sizes its
leaves for about 84 ps at the registers and leaves these inner nets as they
are. The library's limit is 2.507 ns, so the tree stage's electrical report
stayed empty.

Fix
---

With ``CTS_CLOCK_SLEW`` set, the tree stage measures every clock net on the
placement estimate right after the builder. Over the aim, it upsizes the
driving buffer, moves the farther half of the loads of an ``sg13g2_buf_16``
to a copy of it, or puts an ``sg13g2_buf_16`` behind a mux or gate. On
revision B it made nine changes in its first pass, and the second found no
net over the aim that it could change:

=====================================  ======================================
change                                 nets
=====================================  ======================================
``sg13g2_buf_8`` to ``buf_16``         roots below ``u_merge_gate``,
                                       ``u_window_upper_gate``,
                                       ``u_window_lower_gate``,
                                       ``u_sort/gen_offsets[0].u_gate``,
                                       ``u_lrx0/u_fifo/gen_entry[5].u_gate``,
                                       and the ``ring_clk`` root
``sg13g2_buf_1`` to ``buf_2``          ``clkbuf_3_1_0_core_clk``
loads split                            ``clkbuf_2_0__f_core_clk``, 3 of 5
buffer behind the mux                  ``u_clkrst/u_tm_lk1/u_cell``
=====================================  ======================================

The output buffer of ``out_clk`` (0.149 ns on the estimate) is
``dont_touch`` and stays as placed. Every gate still drives exactly one root
buffer (``make revb-gate-trees GATE_STAGE=final``). The setting is empty by
default, so the mission and ECO cores keep their trees. The mission core's
release 1.3 layout misses the same target (59 pins over at slow, 0.171 ns at
worst, on its release 1.3 sign-off SPEF).

The placement estimate read up to 17% under the extraction on the same nets
(0.123 against 0.148 ns at ``clkbuf_leaf_10_core_clk/A``). Two lower aims
were tried and rejected:

========  =============================================================
aim       result
========  =============================================================
0.12 ns   a buffer behind 11 gates, and the route stage stopped with
          ``u_banks/u_bank6`` 0.494 ns ahead of its channel, 6 ps outside
          the SRAM clock window
0.125 ns  a buffer behind 7 gates, tree pins 0.142 ns at worst, but the
          worst pin stays the ``out_clk`` buffer at 0.148 ns, hold falls to
          +0.042 ns and the lowest SRAM advance to 0.507 ns
========  =============================================================

Results
-------

Worst slew of every corner, from the check. The three modes give equal
figures at each corner.

=======================  ========================  ==============================
corner                   signed-off layout         new layout
=======================  ========================  ==============================
slow, worst              0.169 ns, 10 over         0.148 ns, 0 over
slow, worst pin          ``u_merge_gate`` leaf     ``clkbuf_leaf_10_core_clk/A``
typical, worst           0.114 ns                  0.111 ns
fast, worst              0.078 ns                  0.091 ns
tree stage, slow         0.169 ns, 15 over         0.149 ns (``out_clk``),
(estimate)                                         0 over
=======================  ========================  ==============================

Sign-off's slack check gives its worst at the slow corner for setup and at
the fast corner for hold. Capture gives the same figures as shift.

=================================  ====================  ====================
figure                             signed-off layout     new layout
=================================  ====================  ====================
setup, ``func``                    +1.538 ns             +1.695 ns
hold, ``func``                     +0.046 ns             +0.052 ns
setup, ``shift`` and ``capture``   +17.385 ns            +17.391 ns
hold, ``shift`` and ``capture``    +0.046 ns             +0.052 ns
electrical, parasitics             pass                  pass
=================================  ====================  ====================

The tree stage's repaired setup fell from +0.884 to +0.603 ns (``func``,
slow), and routing recovered it. The extracted SRAM clock advance is 0.534
to 0.570 ns against a window of 0.6 +/- 0.1 ns.

The chip
--------

The checks above read the core alone, whose clock ports are timed behind the
port budgets' driver (``sg13g2_buf_2``) and load (80 fF). ``compact-clock-slew``
now also reads the chip (``CLOCK_SLEW_LEVEL=chip``), with both netlists and
both levels' sign-off parasitics opened as flat timing opens them, in every
corner and mode, after the chip's sign-off in ``make signoff``. It judges
every pin from the core's boundary to the pads. Ports and the pads' board
pins are listed as ``board`` and not judged. An input pad's ``p2c`` pin and
the loads of its net are listed as ``padnet`` and not judged either, because
the kit's ``sg13g2_IOPadIn`` gives a fall edge of 0.208 ns at slow even at
its smallest table load of 0.024 pF.

On the layout of the trial run at dafb6fe the chip failed at slow, with one
pin over::

   clock_slew: chip func slow_1p08V_125C FAIL, 1 pins over 0.150 ns
   pad           1      1     0.195  u_pad_out_clk/c2p

The core's ``buf_4`` drives ``out_clk`` at 0.142 ns, and about 270 um of the
chip's Metal4 and Metal5 with the pad's 33 to 40 fF input take the edge to
0.195 ns. Swapped in the same timing session, a ``buf_8`` gave 0.113 ns at
the pad and a ``buf_16`` 0.079 ns. The compact core now takes a ``buf_16``
for ``out_clk`` (``COMPACT_CLOCK_OUTPUT_BUFFER``). A first try swapped it in
placement, which changed the whole placement, and the route stage stopped
with three SRAM clock advances out of their window (0.465 ns at the slice
buffers against 0.5). The tree stage now swaps it after the tree is built,
so that placement stays as it was.

A test build of commit 62005a6 from a clean clone (``compact-flow``, both
sign-offs, ``compact-clock-slew``, ``compact-checks``,
``compact-fill-timing``, both scan flushes, ``compact-bench`` and
``revb-equivalence-routed``) passed every step:

==============================  ====================  ====================
figure                          dafb6fe layout        62005a6 test build
==============================  ====================  ====================
``out_clk`` port buffer         ``buf_4``             ``buf_16``
core alone, worst at slow       0.148 ns              0.142 ns
chip, worst judged at slow      0.195 ns (``c2p``)    0.142 ns
``out_clk`` pad ``c2p``         0.195 ns              0.080 ns
input pads' nets (not judged)   0.308 ns              0.308 ns
core sign-off                   PASS 29, +1.695 /     PASS 29, +1.673 /
                                +0.052 ns, 14.774 mW  +0.061 ns, 14.779 mW
chip sign-off                   PASS 30, +2.093 /     PASS 30, +2.090 /
                                +0.317 ns, 48.657 mW  +0.277 ns, 48.664 mW
flat timing, setup / hold       +1.695 / +0.053 ns    +1.673 / +0.061 ns
output skew at slow             1.780 to 3.596 ns     1.822 to 3.579 ns
==============================  ====================  ====================

The setting is empty for the mission core, whose ``make core-backend`` in
the same clone (at 063868c) wrote a ``final.def`` equal to the trial run's
(sha256 8aa1de73...).

The worst judged pin of the test build is ``clkbuf_0_u_lrx0__0007_/A``
below a gate of ``u_lrx0``'s FIFO, at 0.142 ns in both checks. The input
pads' nets reach 0.308 ns at ``u_pad_lk0_clk/p2c``, because the chip's wire
from that pad to the core's ``lk0_clk`` pin runs about 470 um (55 fF). The
``ring_clk`` net runs about 360 um, ``lk1_clk`` and ``host_clk`` about 200
um, and ``core_clk`` 50 um. Shorter nets need the core's clock pins moved to
face their pads, which waits for a new floorplan.

Open items
----------

- The margin was 2 ps on the dafb6fe layout and is 8 ps on the test build.
  The worst tree pin of the dafb6fe layout (``clkbuf_leaf_10_core_clk/A``,
  0.148 ns) lies on a net that the estimate put at 0.123 ns.
- The input pads' nets are not judged, and reach 0.308 ns at slow.
- Only ``parasitics``, ``slack`` and ``electrical`` of sign-off ran on the
  new layout. Power, equivalence, LVS and the chip were not run on it.
- The check fails when a file is missing. Pointed at a folder without SPEF
  (``COMPACT_CORE_OUT=build/signoff/nowhere``), every session stopped with
  ``clock_slew: build/signoff/nowhere/parasitics/slow_1p08V_125C.spef is
  missing or empty`` and the target exited with status 2.
