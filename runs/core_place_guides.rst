Core placement guides
=====================

Release 1.0 placed the core with one plain timing-driven global placement,
which arranged the logic band by connectivity. The framer's median stood
mid-band at (626, 703) um, the scanner in the south-west at (255, 438) um,
``u_lrx0`` up the west edge beside the bank array at (87, 1,274) um and the
histogram along the east edge. Three link registers (``link_data[6]``,
``[7]`` and ``[11]``) stood at x = 980 to 1,000 um, about 670 um from their
pins, and the host clock's test-mode mux ``u_clkrst/u_tm_host/u_cell``,
which forwards ``host_clk`` to ``out_clk``, stood mid-die at (824, 745) um.
The routed output hop was 1,337 um with 20 repeaters and 51 delay cells.

The placement stage now follows guides (``flow/core/guides.tcl``), each
output port's driving chain is set in its pin's row, and every output port
keeps one buffer size through hold repair. This record gives the runs that
decided the guides, the routed core and chip that came of them, and the
output skew at the pads before and after.

Figures are at NBINS 36 on the frozen RTL. Placement runs are slow corner,
5% derate, ideal clocks and wires from the global route estimate; each is a
``make core-place THREADS=4`` whose database, logs and bus plan
(``make checks-bus-plan`` on that database, ``BUS_SPEF`` empty) are kept in
``build/runs_place/RUN``. Bus lengths and repeaters are the bus plan's
(Bus plan). Edges are gcell edges over the adjusted capacity.

Placement runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 9 9 10 10 10 10

   * - Run
     - Guides
     - WNS (ns)
     - Edges over
     - Bus A (um)
     - Bus B (um)
     - Bus C (um)
     - Framer to pads (um)
   * - ``g_none``
     - none (release 1.0 flow)
     - +1.161
     - 1
     - 3,512
     - 2,068
     - 2,940
     - 784
   * - ``g_none_seed2``
     - none, placer seed 2
     - +1.161
     - 3
     - 3,528
     - 2,355
     - 2,230
     - 94
   * - (first)
     - all, full-band boxes, kept through legalisation
     - stopped
     - \-
     - \-
     - \-
     - \-
     - \-
   * - (second)
     - all, full-band boxes
     - +0.512
     - 5,993
     - \-
     - \-
     - \-
     - \-
   * - ``g_output``
     - output
     - +1.162
     - 41
     - 4,967
     - 2,454
     - 2,404
     - 141
   * - ``g_out_fr_co``
     - output, framer, scanner
     - +1.162
     - 38
     - 4,078
     - 3,370
     - 2,253
     - 67
   * - ``g_ofcs``
     - as above, histogram and sort in one 900 um box
     - +1.047
     - 126
     - 4,994
     - 2,539
     - 2,485
     - 69
   * - ``g_ofcsm``
     - output, framer, scanner, merge, sort under the spine
     - +0.928
     - 122
     - 4,127
     - 3,998
     - 2,463
     - 61
   * - ``g_ofcs2``
     - output, framer, scanner, sort under the spine
     - +1.162
     - 23
     - 5,401
     - 2,543
     - 2,118
     - 102
   * - ``g_ofcl``
     - output, framer, scanner, links
     - +0.773
     - 32
     - 4,676
     - 3,387
     - 2,117
     - 104
   * - ``g_plan2``
     - all, boxes over the whole band
     - -1.555
     - 7,387
     - 4,004
     - 3,532
     - 6,158
     - 88
   * - ``g_plan3``
     - all, boxes sized at 0.5 fill
     - +1.162
     - 84
     - 3,644
     - 3,497
     - 3,002
     - 171
   * - ``g_plan3_inc``
     - as above, then released for an incremental pass
     - +1.162
     - 8
     - 3,837
     - 2,888
     - 2,376
     - 162
   * - ``g_plan5``
     - as above, output chains set in their pins' rows (6c3972d)
     - +1.162
     - 10
     - 3,837
     - 2,880
     - 2,256
     - 40
   * - ``g_plan6``
     - as above, output port buffers kept (cc0131e)
     - +1.162
     - 10
     - 3,837
     - 2,880
     - 2,258
     - 40

The first and second runs used an earlier form of the guides, with the
histogram and the sort in one box and a control-ring guide; their databases
were not kept. The runs up to ``g_plan2`` took fixed boxes: 400 um wide at
the band's ends, 900 um wide under the spine, and the scanner's from the
south edge to the band's middle. From ``g_plan3`` on every box is sized
from its unit's cell area, as ``flow/core/guides.tcl`` now does. ``g_none`` reproduces the release 1.0 placement exactly. Where the worst
setup slack is +1.161 or +1.162 ns it is the slice buffers' read
(Specification, Physical plan, Read-path budgets). In ``g_ofcs``,
``g_ofcsm``, ``g_ofcl`` and the second run it is the recovery path of the
core's reset synchroniser ``u_clkrst/u_rst_core``, whose tree crossed
the die.

Diagnosis
---------

- The first run kept the regions through legalisation and stopped in
  detailed placement, 26,020 sites short. The
  legaliser keeps every cell outside a group out of every region, so the
  port buffers, repair buffers and scan muxes had no room.
- With the regions released before legalisation, boxes that cover the band
  still bar every cell of no guide during global placement. The slice
  buffers' logic, the bank logic and the placer's own buffers were pushed
  into channels A and B: 5,993 and 7,387 edges over, and in ``g_plan2`` the
  slice buffers' capture flops 971 um from their SRAM (-0.030 ns).
- One guide moves the units that it does not hold. Without a histogram
  guide the sort went south-west and bus B grew to 3,370 um
  (``g_out_fr_co``); a full-height sort box pushed the histogram and the
  merge into the bank channels (``g_ofcs2``: bus A 5,401 um).
- Placement draws vary the buses by up to a quarter with no guide:
  ``g_none_seed2`` gives bus C 2,230 um and a framer hop of 94 um against
  2,940 and 784 um. The release's long output hop was a draw, which the
  output group removes by construction.
- The band (1,660 x 511 um) cannot hold every band unit at the placer's
  0.55 density: 458,000 um2 of link receivers, merge, histogram, sort,
  framer and top-level cells needs 833,000 um2 of its 848,000 um2.

Fixes
-----

- Each box holds its unit's cell area at ``GUIDE_FILL`` = 0.5, anchored at
  the unit's place in the plan: link receivers at the band's west end,
  merge at the spine's foot, histogram centred under the spine, framer at
  the east end, sort in the corner west of the slice-buffer pair (it writes
  them from channel S's west end), scanner in the corner east of it. Boxes,
  band and spine are measured from the SRAMs and the core area by query.
- Global placement follows the guides, which are then released, and an
  incremental global placement spreads the cells of no guide from there
  (84 edges over became 8).
- The output group (the 13 link registers and ``u_tm_host``, found as the
  drivers of the output ports) is a 40 um strip along the east pins. After
  placement each port's driving chain, with the buffers and inverters that
  placement put after the register, is set in its pin's row next to the
  scan-out mux: the framer-to-pads hop went from 162 um (``g_plan3_inc``)
  to 40 um.
- Hold repair had resized each output port buffer to a delay cell and put
  more after it, so that the last delay cell drove the chip's wire to its
  pad (see Output skew at the pads). After ``repair_design`` every output
  port buffer, ``out_clk``'s too, becomes ``OUTPUT_PORT_BUFFER``
  (``sg13g2_buf_4``) and is kept, with its port net, from later repair.
  Hold delay then goes in front of it.
- Kept: all seven guides, sized, released and followed by the incremental
  pass, the output alignment and the kept port buffers. The control
  ring's shift path and the bus B station have guides of their own from
  d67d468 (Reset trunk, control ring and bus B station); the ring's
  configuration registers, which feed every unit, stay free.

Routed core and chip
--------------------

Each guided column is ``make core-backend THREADS=4 BACKEND_THREADS=4`` on
that commit's placement, then ``signoff run signoff/gunnlod_core.toml
--only slack``; ``make chip-final`` on the new core views, then ``signoff
run signoff/gunnlod.toml --only slack``. The sign-off folders are
``build/so_place/core`` and ``chip`` (6c3972d), ``core6`` and ``chip6``
(cc0131e); clock figures of cc0131e come from ``--only clocks,electrical``
(``core6_ce``, ``chip6_ce``, both PASS). Bus figures are
``make checks-bus-plan`` on the routed core with the sign-off run's
slow-corner parasitics. Release 1.0 figures are those of its release run
(commit 54f5264).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Release 1.0
     - Guides (6c3972d)
     - Port buffers kept (cc0131e)
   * - Core placed, func slow setup / hold (ideal clocks)
     - +1.161 / -0.735 ns
     - +1.162 / -0.736 ns
     - +1.162 / -0.736 ns
   * - Core at global route, func slow setup / fast hold
     - +1.511 / -0.060 ns
     - +1.355 / -0.003 ns
     - +1.611 / +0.037 ns
   * - Core setup, flow extracted, func slow
     - +1.617 ns
     - +1.666 ns
     - +1.629 ns
   * - Core hold, flow extracted, func fast
     - +0.071 ns
     - +0.075 ns
     - +0.087 ns
   * - Core sign-off slack, setup / hold
     - +1.648 / +0.074 ns
     - +1.679 / +0.060 ns
     - +1.634 / +0.073 ns
   * - Chip sign-off slack, setup / hold
     - +1.461 / +0.454 ns
     - +1.644 / +0.232 ns
     - +2.051 / +0.222 ns
   * - Gcell edges over at global route
     - 2
     - 3
     - 7
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Delay cells (area)
     - 801 (12,445 um2)
     - 538 (8,528 um2)
     - 519 (8,328 um2)
   * - Repeaters, clock tree cells
     - 10,303, 1,191
     - 10,334, 1,207
     - 10,431, 1,148
   * - Core design area, routed
     - 1,609,409 um2 (58%)
     - 1,607,464 um2 (58%)
     - 1,607,207 um2 (58%)
   * - Bus A: length, repeaters, delay cells, slack
     - 7,275 um, 432, 373, +2.999 ns
     - 6,852 um, 433, 378, +2.410 ns
     - 6,218 um, 416, 364, +2.563 ns
   * - Bus B
     - 3,334 um, 85, 0, +2.426 ns
     - 4,041 um, 62, 0, +2.654 ns
     - 4,031 um, 63, 0, +2.581 ns
   * - Bus C
     - 4,602 um, 698, 52, +1.964 ns
     - 2,796 um, 676, 52, +1.679 ns
     - 2,741 um, 697, 52, +1.633 ns
   * - Framer to pads hop
     - 1,337 um, 20, 51, +1.981 ns
     - 155 um, 26, 52, +2.090 ns
     - 176 um, 40, 52, +2.107 ns
   * - ``host_clk`` pin to the ``u_tm_host`` output, slow, early
     - 0.788 ns
     - 0.535 ns
     - 0.560 ns
   * - Core clock skew, port skew (sign-off)
     - 0.411, 0.222 ns
     - not run
     - 0.238, 0.148 ns
   * - ``host_clk`` mean arrival at its registers, slow
     - 0.830 ns
     - not run
     - 0.652 ns

Bus C's worst slack is the slice buffers' read (SRAMs to capture). It
follows the slice buffers' clock advance at the tree stage, 0.52 and
0.56 ns at 6c3972d against 0.75 ns in release 1.0. Bus B is longer because
the sort now stands south-west of the spine's foot.

Flat timing
~~~~~~~~~~~

``make checks-flat-timing CHECKS_CHIP_OUT=build/so_place/chip6
CHECKS_CORE_OUT=build/so_place/core6`` passes in every mode and corner.
Func slow setup is +0.850 ns (release 1.0: +1.346 ns) on the reset
assertion from ``rst_n`` to ``u_core/u_clkrst/u_rst_core/u_bypass/A1``:
6.660 ns against the 7.51 ns bound, where release 1.0 took 6.164 ns. The
core's reset synchroniser now stands at (899, 529) um, against (745, 559)
um, and the trunk from the south-west pin carries 16 buffers and 6 delay
cells. Func fast
hold is +0.073 ns (+0.074 ns).

Output skew at the pads
-----------------------

``make checks-output-skew`` (``scripts/output_skew.tcl``) times the flat
chip at each corner in func mode and gives, for each of ``out_d[11:0]`` and
``out_frame``, the data edge at its pad less ``out_clk``'s edge at its pad,
both from the same ``host_clk`` edge at its pin, as the setup check reads
them (late data, early clock) and as the hold check reads them (early data,
late clock), each with the 5% derate and without the reconvergence credit
(0.16 ns). The spread is the difference between the most and the least
skewed pin. Release 1.0 reads the release run's sign-off folders
(``SKEW_CHIP_OUT``, ``SKEW_CORE_OUT``), the guided columns
``build/so_place``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Guides (6c3972d)
     - Port buffers kept (cc0131e)
   * - Slow, skew range
     - +1.646 to +4.232 ns
     - +1.471 to +4.151 ns
     - +1.771 to +3.680 ns
   * - Slow, spread (late / early)
     - 0.749 / 0.325 ns
     - 0.901 / 0.558 ns
     - 0.343 / 0.309 ns
   * - Slow, ``out_clk`` at its pad (early / late)
     - 5.512 / 6.203 ns
     - 5.352 / 6.026 ns
     - 4.973 / 5.568 ns
   * - Fast, skew range
     - +0.460 to +1.687 ns
     - +0.394 to +1.697 ns
     - +0.478 to +1.553 ns
   * - Fast, spread (late / early)
     - 0.183 / 0.107 ns
     - 0.283 / 0.194 ns
     - 0.125 / 0.128 ns
   * - Fast, ``out_clk`` at its pad (early / late)
     - 2.343 / 2.635 ns
     - 2.270 / 2.554 ns
     - 2.146 / 2.400 ns

- The guides alone shortened the forwarded clock's path, since the mux now
  stands beside the ``out_clk`` pin, and gave every data pin the same
  chain of four ``sg13g2_dlygate4sd3_1`` where release 1.0 had one to four.
  They did not narrow the window, and the spread grew.
- Hold repair pads each output to the core's output hold budget (-0.59 ns
  at the core pin) at both corners. It had resized the port buffer to a
  delay cell and added three more after it: on ``out_d[11]`` at slow
  2.78 ns early and 3.03 ns late. The last one drove the chip's wire to the
  pad and took 1.08 to 1.26 ns of it, so each pin's delay followed its
  chip wire, longest at the outer pins.
- With the port buffers kept at ``sg13g2_buf_4``, the delay cells stand in
  front of them. The slow window narrowed from 2.586 to 1.909 ns and the
  fast one from 1.227 to 1.075 ns, and the spread fell to 0.343 ns at slow
  and 0.128 ns at fast.
- What spread is left follows the scan-out mux, which ``out_d[0]`` to
  ``out_d[7]`` pass and ``out_d[8]`` to ``out_d[11]`` and ``out_frame`` do
  not, and the number of delay cells that hold repair chose for each pin
  (one on ``out_d[6]``, three on ``out_d[2]``, four on the others).
- The lower bound of the window is the hold side. At fast it is +0.478 ns
  against the board's 0 ns hold at the pads.

Reset trunk, control ring and bus B station
-------------------------------------------

Runs on commit d67d468 against the guided layout of 5c5a694 (cc0131e
core, ``build/so_place/core6`` and ``chip6``). Placement ``p2_a``:
``make core-place THREADS=4``, kept in ``build/runs_place/p2_a``. Routed:
``make core-backend THREADS=4 BACKEND_THREADS=4``, ``make chip-gds
THREADS=4``, ``signoff run ... --only slack`` into ``build/so_x/core`` and
``build/so_x/chip``, then ``make checks-flat-timing`` and ``make
checks-output-skew`` on those folders.

Causes
~~~~~~

- Synthesis fans ``rst_n`` out through two inverter pairs, one to the
  bypass muxes and one to the ten synchroniser stages; the port buffer
  and repair then made one trunk to all five synchronisers.
- In shift and capture ``rst_n`` meets each stage's removal check against
  ``core_clk`` through its domain's test-mode mux. Hold repair at the fast
  corner put delay where it served every check at once, ahead of the
  trunk's first split: five delay cells, 2.817 ns at slow, sized to the
  ring's stages (+0.352 ns left). Each synchroniser's assertion bound
  (7.51 ns) carried that delay.
- The ring had no guide, so timing-driven placement spread its shift
  register over the band and the bank rows.
- The bus B station and read muxes had no guide and stood on the sort's
  side of the spine.

Fixes
~~~~~

- ``split_reset_trunk`` (``flow/core/guides.tcl``), before global
  placement: the synthesis tree of ``rst_n`` (4 buffers and inverters) is
  removed, the port net drives one ``RESET_SPLIT_BUFFER``
  (``sg13g2_buf_4``) a synchroniser, and each split buffer drives its
  synchroniser's two stages and bypass mux. The port net and the five
  split buffers are kept from repair, so hold delay stands only on the
  branch whose removal check needs it.
- ``place_reset_split``: after the incremental pass the five split
  buffers stand in the row of the ``rst_n`` pin, at x 97.9 to 113.3 um.
- Clock and reset unit: each reset synchroniser joins its domain's box
  (``u_rst_lk0`` and ``u_rst_lk1`` the links, ``u_rst_host`` the framer,
  ``u_rst_core`` and ``u_tm_ring`` the sort's south-west corner,
  ``u_rst_ring`` the ring).
- ``ring`` guide: 268 cells (128 shift register stages, their load muxes,
  load and acknowledge logic, their synchronisers, ``u_rst_ring``) in
  (372, 490) to (529, 620) um, between the links and the histogram on the
  sort's box. The configuration registers stay free.
- ``station`` guide: the 49 station registers and the read muxes in front
  of them (366 cells) in (798, 1001) to (878, 1163) um, the spine's foot
  inside the macro halos.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Release 1.0 (``g_none``)
     - Guided (``g_plan6``)
     - ``p2_a``
   * - WNS at placement, func slow
     - +1.161 ns
     - +1.162 ns
     - +1.161 ns
   * - Gcell edges over at placement
     - 1
     - 10
     - 10
   * - ``shift_register[0]`` to ``ring_in``
     - 868 um
     - 1,902 um
     - 905 um
   * - ``shift_register[127]`` to ``ring_out``
     - 642 um
     - 1,674 um
     - 596 um
   * - ``u_ring`` cells north of the band (y over 1,001 um)
     - \-
     - 87
     - 0
   * - Ring shift register extent
     - \-
     - x 378 to 1,438, y 650 to 1,198 um
     - x 333 to 697, y 510 to 779 um
   * - ``u_tm_ring``
     - (228, 8) um
     - (225, 529) um
     - (177, 8) um
   * - Station registers, x range (median)
     - 771 to 1,040 um (848 um)
     - 338 to 789 um (483 um)
     - 729 to 870 um (808 um)
   * - Station registers between x 788 and 888 um
     - \-
     - \-
     - 35 of 49

- The 10 edges over of ``p2_a`` are the same vertical edges over B4 as in
  ``g_plan6`` (x 496.8 to 604.8 um, y 1,209.6 to 1,252.8 um). Their nets
  are B2's capture bits to the read mux in the spine
  (``bank_regs[2].capture[25]``, ``[28]``), scan links from B2's capture
  to B4's write registers, ``u_sort/read_index[0]`` into the bank logic,
  and ``bank_read[0]``.
- Run ``p2_b`` (commit bf5a8d9) gave each channel's 4:1 mux its own box in
  the spine beside its banks' capture gap (48 and 52 cells). Placement
  still had 10 edges over, now over B5 (x 1,058 um, y 1,210 to 1,267 um),
  all on write data and bank control nets, none a read bus; the routed
  flow's global route had 1 edge over, but hold repair took 631 delay
  cells (357 in ``u_banks``). Those boxes were withdrawn (e2ca066).

Routed core and chip
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Guided (cc0131e)
     - Split reset (d67d468)
   * - Core sign-off slack, setup / hold
     - +1.634 / +0.073 ns
     - +1.721 / +0.060 ns
   * - Chip sign-off slack, setup / hold
     - +2.051 / +0.222 ns
     - +1.625 / +0.370 ns
   * - Flat timing, func slow setup (worst)
     - +0.850 ns (``rst_n`` to ``u_rst_core/u_bypass/A1``)
     - +1.636 ns (``lk1_d[1]`` to ``u_lrx1/beat_d[1]``)
   * - Flat timing, fast hold (worst)
     - +0.073 ns
     - +0.059 ns
   * - Flat, capture fast, hold into the core
     - +0.126 ns (``ring_in`` to ``shift_register[0]``)
     - +0.232 ns (``lk0_d[0]`` to ``u_lrx0/beat_d[0]``)
   * - Gcell edges over at global route
     - 7
     - 7
   * - Router violations
     - 0
     - 0
   * - Delay cells
     - 519
     - 466
   * - Delay cells ending at ``u_clkrst``
     - 5 (plus 4 shared with ``u_lrx0``)
     - 20 (plus 4 shared with ``u_lrx0``)
   * - Delay cells ending at ``u_ring``
     - 24 (plus 6 shared)
     - 70 (plus 6 shared)
   * - Bus B, SRAMs to capture
     - 267 um, 17 repeaters, +2.581 ns
     - 1,072 um, 52 repeaters, +2.397 ns
   * - Bus B, capture to read data
     - 1,794 um, 15 repeaters, +4.068 ns
     - 1,271 um, 0 repeaters, +5.054 ns
   * - Bus B, read data to sort
     - 1,969 um, 31 repeaters, +3.516 ns
     - 2,161 um, 60 repeaters, +2.984 ns

Reset assertion, func slow, flat (slack against 7.51 ns from the chip pin):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Synchroniser
     - Release 1.0, ``u_bypass/A1``
     - Guided, ``u_bypass/A1``
     - Split, ``u_bypass/A1``
     - Split, worst stage ``RESET_B``
   * - ``u_rst_core``
     - +1.345 ns
     - +0.850 ns
     - +4.647 ns
     - +3.332 ns
   * - ``u_rst_host``
     - +2.399 ns
     - +0.998 ns
     - +3.258 ns
     - +3.699 ns
   * - ``u_rst_lk0``
     - +2.775 ns or more
     - +1.014 ns
     - +3.108 ns
     - +3.644 ns
   * - ``u_rst_lk1``
     - \-
     - +1.297 ns
     - +3.276 ns
     - +3.721 ns
   * - ``u_rst_ring``
     - \-
     - +1.728 ns
     - +6.249 ns
     - +4.199 ns

- Removal of the ten synchroniser stages, capture and shift, fast:
  +0.278 ns (``u_rst_host/stage1``) to +0.491 ns (guided: +0.352 to
  +1.325 ns). Flat timing passes in every mode and corner.
- The core's slow view checks ``rst_n`` at 2.815 ns against ``host_clk``,
  2.514 ns against ``lk0_clk``, 2.453 ns against ``lk1_clk``, 1.983 ns
  against ``core_clk`` and 1.754 ns against ``ring_clk`` (guided: 4.926,
  4.700, 4.266, 4.109 and 1.748 ns). The chip's share of the 8.51 ns bound
  is 5.70 ns.
- The reset per-pin slacks come from a timer query on the flat layouts of
  ``build/so_x`` and ``build/so_place`` (func slow max and capture fast
  min to each synchroniser pin), with the sessions that
  ``make checks-flat-timing`` opens.

Output skew at the pads, ``build/so_x``:

- Slow: skew +1.783 to +3.650 ns, spread 0.379 ns late, 0.311 ns early
  (cc0131e: 0.343 / 0.309 ns).
- Fast: skew +0.482 to +1.540 ns, spread 0.150 ns late, 0.123 ns early
  (cc0131e: 0.125 / 0.128 ns).
- The spread follows hold repair's delay on each output pin:
  ``out_d[6]``, ``out_d[3]`` and ``out_frame`` stand 0.2 to 0.3 ns under
  ``out_d[0]`` to ``out_d[2]`` at slow.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- ``split_reset_trunk`` stopped the placement stage with ``guides: rst_n
  trunk feeds rebuffer3249, outside the reset synchronisers`` when it ran
  after timing-driven placement, and with ``guides: rst_n feeds
  u_clkrst/_07_, outside the reset synchronisers`` before it followed the
  synthesis tree. It stops on any ``rst_n`` load outside the five
  synchronisers, on a load in inverted polarity and on a count other
  than five.
- The ring and station guides stop on a shift register of other than 128
  stages or a station of other than 49 registers.

Check seen to fail
------------------

``make checks-output-skew`` stopped with ``Error: output_skew.tcl, 59
Invalid method ... (class PathEnd, asked for source_clk_offset)`` while the
script asked the timer for a value it does not give, and with ``the max
path to out_d[11] starts at u_core/u_framer/link_data[11]$_DFF_PN0_/Q, not
at host_clk`` on a path read from its first point. The target fails on
either, and on a missing path, a check that is not an output delay on
``out_clk`` or a path not launched by ``host_clk``. Pointed at a chip
folder that does not exist, it stops with ``flat:
build/nonexistent/layout/final.v is missing`` and make fails. ``make
checks`` runs it with the other own checks.

Not run
-------

- No whole sign-off ran on the guided layouts. The core and the chip ran
  ``--only slack`` and ``--only clocks,electrical``. Power, IR drop, DRC,
  LVS, the benches and equivalence of the final netlist are unjudged on
  them.
- The placement picture (``doc/images/core_place.png``) and the flow
  document's placement tables still show release 1.0.
