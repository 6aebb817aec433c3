Gunnlod-EVB integration
=======================

``gunnlod_core`` is the hardened core of Gunnlod-EVB: every unit of the event
builder and its ten SRAMs in one block of 1675.68 x 1678.32 um. Its 39 signal
ports carry the chip's port names one to one, so each pad connects straight
to the core pin of the same name, with no logic between them. The chip
``gunnlod`` places the core in the centre of a 2480 um die inside a ring of 55
pads in a 56-lead QFN.

This guide gives what you need to place the core in a chip, and what the
package and the board need from the chip. Its sizes and budgets are derived
in the specification (Physical plan). The timing rules behind each budget
are in Timing constraints.

Views
-----

======================  ==========================================================
view                    content
======================  ==========================================================
``gunnlod_core.lef``    abstract: outline, pins, supply straps, obstructions
``gunnlod_core.gds``    layout with the SRAMs' cells
``gunnlod_core_slow``   Liberty, 1.08 V 125 C (``.lib``)
``gunnlod_core_typ``    Liberty, 1.20 V 25 C (``.lib``)
``gunnlod_core_fast``   Liberty, 1.32 V -40 C (``.lib``)
======================  ==========================================================

- You write them to ``build/core/views`` from the routed core with
  ``make core-views``: the abstract from the final database and each
  Liberty view in a session of its own with the core's routed wires
  extracted.
- You gather the views of both levels into ``build/handoff`` with
  ``make handoff``, with the netlists, SPEF by corner and SDC by mode (Core
  flow, Hand-off views).
- Each Liberty view is written in func mode from the core's constraints with
  ``CORE_VIEW=1``: no driving cells on the inputs, since your pads drive the
  core themselves, and no generated ``out_clk``, so that the view keeps the
  arc from ``host_clk`` to ``out_clk`` and you generate ``out_clk`` at its
  pad. No view represents shift or capture (Timing views by mode).

Pins
----

The tables below are generated from the views of the routed core. Read
each pin's side, layer and centre from them when you place your pads.

.. include:: integration_views.rst

- Place the core in R0. Its west, east and south pins then face the pads of
  the same side, in the pad ring's order, and no wire between a pad and its
  pin crosses another on the same side.
- Put the core's origin on a multiple of 9.12 um in x (0.48 and 2.28 um
  tracks) and 15.96 um in y (0.42 and 2.28 um tracks), so that the core's
  Metal and TopMetal1 tracks continue on yours. The chip places it at
  (401.28, 399.00) um.
- Leave a channel of 40 um or more between the core and the pad ring's
  supply ring. It takes the pad nets and the antenna diodes in front of the
  core's inputs and the output pads' ``c2p`` pins.

Blockages and halos
-------------------

- The abstract obstructs the whole outline on Metal1 to TopMetal1. Route no
  signal over the core.
- TopMetal2 is free over the whole core for your supply straps.
- Keep rows 4 um clear of the core (the chip's halo). The core keeps its own
  cells 10 um clear of every SRAM inside the outline.
- Antenna areas are in the abstract for every signal pin. The core's own
  wires pass the kit's antenna rules.

Supply
------

- One supply domain, VDD and VSS, 1.2 V nominal (1.08 V at the slow corner).
  The SRAMs' array supply is joined to VDD inside the core.
- The supply pins are 22 VDD and 22 VSS TopMetal1 straps, 2.2 um wide at a
  75.6 um pitch, running the core's full height.
- The core expects your TopMetal2 straps to cross its TopMetal1 straps with a
  via array at each crossing. The chip uses 10 um TopMetal2 straps at a
  75.6 um pitch: 484 vias on each rail.
- Static IR drop: the core has 2.0% of each rail, you have 1.0% from the pads
  to the core's pins, 3% in all. The core's drop is 0.0695% (0.834 mV) at
  27.92 mW (core sign-off). The chip's, pads included, is 0.587% (7.04 mV)
  at 61.82 mW (chip sign-off). Both figures are from the release 1.1 run
  (commit 00bb808).
- The chip's sign-off feeds VDD and VSS only at the pads, so the 1.0% share
  covers the pads, the supply ring and your straps.

Timing views and budgets
------------------------

The core's budgets assume the pads in front of its pins. An input is driven
by ``sg13g2_buf_2``, the strongest kit buffer that drives no harder than an
input pad's ``p2c`` pin. Each output carries 80 fF: an output pad's ``c2p``
pin (41.8 fF at the fast corner) and 200 um of wire at 0.173 fF/um.

Input and output delays at the core's pins, against the clock at the core's
own clock pin (minimum, maximum):

=====================================  =========  =================  ==================
ports                                  mode       clock              delay (ns)
=====================================  =========  =================  ==================
``lkN_d``, ``lkN_frame`` (in)          func       ``lkN_clk``        0.98, 5.21
``out_d``, ``out_frame`` (out)         func       ``out_clk``        -0.59, 4.41
``ring_in``, ``ring_load`` (in)        func       ``ring_clk``       -0.02, 45.71
``ring_out`` (out)                     func       ``ring_clk``       1.23, 48.99
link inputs, ring inputs, ``rst_n``    shift,     ``core_clk``, 40   -0.02, 10.71
                                       capture
``out_d``, ``out_frame``,              shift,     ``core_clk``, 40   1.23, 13.99
``ring_out``                           capture
=====================================  =========  =================  ==================

- These are the chip's board budgets at the pads, widened by the skew that
  an input or output pad adds between a data pin and its clock pin (Timing
  constraints, Core port budgets). If your pads differ from
  ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut30mA``, work the skew out again.
- ``test_mode`` and ``scan_en`` are static: held by case analysis, no delay.
- ``rst_n`` is asynchronous in func. Its assertion is bounded at 8.51 ns,
  the shortest period, from the chip pin to each synchroniser's clear, with
  no removal check. The core bounds its 7.51 ns share from its own pin, and
  each view carries that share as a setup check on ``rst_n`` against every
  clock pin. Bound the path from the chip pin to the core's ``rst_n`` pin by
  the whole 8.51 ns (``set_max_delay -ignore_clock_latency 8.51``) with
  ``set_false_path -hold``, as the chip does. With the view's check, that
  bound covers the path to every synchroniser.
- The pad takes 1.0 ns of the 8.51 ns at most. In the chip sign-off of the
  release 1.1 run (commit 00bb808) the path reaches the core's pin at
  0.448 ns against a required 5.176 ns (8.51 ns less the slow view's
  3.334 ns check), +4.728 ns at the slow corner.
- Each link data pin that starts a scan chain (``lk0_d[5:0]``,
  ``lk1_d[1:0]``) also carries a check against the clock of the chain's first
  register (``core_clk``, ``ring_clk`` or the other link's clock, never the
  pin's own link clock). In the views of the release 1.1 run (commit
  00bb808) ``lk0_d[5:2]`` check against ``lk1_clk``, ``lk0_d[1]`` against
  ``core_clk``, ``lk0_d[0]`` against ``ring_clk`` and ``lk1_d[1:0]``
  against ``lk0_clk``.
- A chain carries data only in shift, where the 40 ns test clock and the
  tester's 0 to 10 ns budget time it. In func, bound each such entry by
  40 ns, the test period, from the link clock's edge at the chip pin, input
  delay included, with ``set_false_path -hold``, as the chip does. Name the
  other three clocks as the bound's end (``-to [get_clocks ...]``), so that
  the link's own clock keeps its input delay as the only constraint on the
  link's data. The core states the same 40 ns bound from its pin, with the
  chip's 4.5 ns and the pad inside its 5.21 ns input budget.
- In the same run the worst entry (``lk1_d[0]`` into ``lk0_clk``) reaches
  the core's pin at 5.664 ns against a required 37.884 ns, +32.220 ns at the
  slow corner. A bound of one core period leaves it +0.730 ns (8.51 ns less
  the view's 2.116 ns check). On the views of the Integration bound runs
  ``lk0_d[4]`` misses 8.51 ns by 0.087 ns, since its 4.5 ns budget, the pad
  and the shift-mode hold delay behind it come first.
- The core meets every budget on its own: setup +1.572 ns (func, slow) and
  hold +0.064 ns (fast) worst over every mode and corner (core sign-off of
  the release 1.1 run, commit 00bb808).
- Flat timing of chip and core together passes in func, shift and capture
  at slow and fast in the release 1.1 run's ``make signoff`` (commit
  00bb808). The worst setup is +1.572 ns (func, slow) and the worst hold
  +0.063 ns (fast).

Timing views by mode
~~~~~~~~~~~~~~~~~~~~

Every Liberty view (slow, typ and fast) represents func mode alone.
``flow/core/views.tcl`` reads the core's constraints with ``SIGNOFF_MODE`` =
func, the flow's setting, so ``test_mode`` and ``scan_en`` are held at 0 by
case analysis.

- Clocks: ``core_clk`` 8.51 ns, ``lk0_clk``, ``lk1_clk`` and ``host_clk``
  10 ns, ``ring_clk`` 100 ns, each from its own pin, with the func bounds on
  every crossing (Timing constraints, Crossings).
- ``out_clk`` is a combinational arc from ``host_clk``. ``out_d`` and
  ``out_frame`` are clock-to-output arcs from ``host_clk``.
- Every scan flip-flop checks its scan input whatever ``scan_en`` is, so the
  views keep each chain entry's setup and hold check (Timing views and
  budgets).

A view leaves out what only ``test_mode`` = 1 or ``scan_en`` = 1 selects:

- Scan out: chain k leaves on ``out_d[k]`` through ``scan_out_mux_k``,
  which selects the chain's last flip-flop only with ``scan_en`` = 1. In the
  views ``out_d[7:0]`` carry ``host_clk`` arcs alone.
- Test-mode clocks: the kit muxes ``u_clkrst/u_tm_*`` put every domain on
  ``core_clk`` only with ``test_mode`` = 1. The views' arcs start at each
  domain's own clock pin, with func insertion delays.
- ``rst_n`` in test mode: the reset synchronisers are bypassed and ``rst_n``
  is a test input on ``core_clk``. The views carry only its func assertion
  checks, with no hold.

You time shift and capture in three parts, as the chip does:

- At your level with the func views, in both test modes: one 40 ns clock,
  ``core_clk``, on all five clock pins, ``test_mode`` = 1, ``scan_en`` = 1
  in shift and 0 in capture by case analysis, 1.2 ns setup uncertainty, and
  the tester's 0 to 10 ns input and output delays at the chip pins. Every
  arc of the view then stays within one clock. This times your pads and
  wires up to the core's pins. The chip's sign-off runs it in every mode at
  every corner.
- Inside the core, by the core's own sign-off in shift and capture against
  the test budgets at its pins (-0.02 to 10.71 ns in, 1.23 to 13.99 ns out,
  against ``core_clk`` at its pin). Keep your pads and wires within those
  budgets.
- Flat, for the paths that a view leaves out: link ``u_core`` from the
  core's netlist, read each level's SPEF (the core's with
  ``read_spef -path u_core``) and your constraints for the mode. The core's
  constraints set no exception in shift and capture, so nothing more is
  needed inside ``u_core`` there. In func, apply the core's crossing, reset
  and scan exceptions inside ``u_core``, skipping its clocks, budgets,
  drivers and loads. The chip does this in ``scripts/flat_timing.tcl``
  (``make checks-flat-timing``).
- Flat timing in the release 1.1 run's ``make signoff`` (commit 00bb808)
  passes in shift and capture at slow and fast. The worst setup is
  +16.591 ns (slow) and the worst hold +0.063 ns (fast).

Clock insertion
---------------

The last table under Pins gives the insertion delay that each Liberty view
carries for each clock pin, from the pin to the earliest and the latest register or SRAM
clock pin, at two input transitions. The earliest ``core_clk`` sinks are the
SRAM clock pins, which stand about 0.6 ns ahead of their channel registers
on purpose.

Measured on the routed core and on the flat chip at the slow corner:

============  ===============================  ===============================
clock         core (core sign-off)             chip pad to sink (flat)
============  ===============================  ===============================
core_clk      1.589 ns, skew 0.216 ns          1.955 to 2.182 ns; SRAM clocks
                                               1.430 to 1.533 ns
lk0_clk       \-                               1.428 to 1.526 ns
lk1_clk       \-                               1.356 to 1.466 ns
host_clk      \-                               1.005 to 1.055 ns
ring_clk      \-                               1.799 to 1.917 ns
out_clk       \-                               5.401 ns at its pad
============  ===============================  ===============================

- The flat figures come from ``make checks-clock-tree`` on both final
  netlists and their extracted wires, as ``make signoff`` runs it in the
  release 1.1 run (commit 00bb808).
- The port skew at the core's port registers is 0.132 ns and the clock slew
  at typical 54 ps (core sign-off).
- A data pin's budget counts from the clock at the core's clock pin, not
  from the registers, so the insertion delay needs no second reading after
  your clock tree.

Reset and test mode
-------------------

- ``rst_n`` is active low and asynchronous. Hold it low for at least 13 ns
  in functional use and 35 ns in test mode (specification, Reset).
- Each domain releases the reset through its own two-stage synchroniser
  inside the core. Drive ``rst_n`` from the pad alone.
- Tie nothing to ``test_mode`` and ``scan_en`` in the chip: in functional
  use the board holds both at 0.
- In test mode (``test_mode`` = 1) the kit muxes ``u_clkrst/u_tm_*`` put every
  domain on ``core_clk``. The tester drives all five clock pins with one
  40 ns clock, so that every arc of the view stays within one clock.
- Scan: 8 chains. Chain k enters on ``lk0_d[k]`` (k < 6) or ``lk1_d[k-6]``
  and leaves on ``out_d[k]`` while ``scan_en`` = 1. The chains are 880 to 881
  flip-flops long, with 17 lockup latches.

Spare cells
-----------

The core carries spare cells for a metal-only change: 39 clusters of
14 cells each (``flow/core/spares.tcl``; the core flow's document, Spare
cells, gives the mix and the reason).

- Names: ``spare_UNIT_N_CELL_K`` for a spare and ``spare_UNIT_N_tie_LEVEL_K``
  for its tie cells, with ``UNIT`` the unit's instance name without ``u_``,
  ``CELL`` the kit cell without ``sg13g2_`` and ``LEVEL`` ``low`` or
  ``high``.
- Gate inputs sit on ``sg13g2_tielo`` nets (``spare_UNIT_N_low_K``), 8 pins
  at most a net. Outputs are open.
- Flip-flops (``sg13g2_sdfrbpq_1``): ``D``, ``SCD`` and ``SCE`` low,
  ``RESET_B`` high (``spare_UNIT_N_high_K``), ``Q`` open, ``CLK`` on a leaf
  of the clock tree named in the cluster table. They stand on no scan chain.
- Gates, tie cells and tie nets are ``dont_touch``. A change that uses a
  spare clears the tie net's ``dont_touch``, moves the pin from the tie net
  to its new net, and reroutes only the nets it touches.
- You regenerate the tables below from the routed database with
  ``make core-spare-table``. A spare whose output drives a net, or whose
  input has left its tie, is listed as used.

.. include:: integration_spares.rst

Release 1.2
-----------

Release 1.2 is release 1.1's core with configuration bit 55,
``pileup_veto``, added by a metal-only change on the core's spare cells
(Core flow, ECO stage (release 1.2)). What follows is what changes for you;
everything else in this guide holds for both releases.

Views
~~~~~

- The core's views are rebuilt from the ECO'd core by release 1.1's
  scripts: ``make eco-views`` writes ``gunnlod_core.lef``,
  ``gunnlod_core.gds`` and the slow, typ and fast Liberty views to
  ``build/eco/core/views``, from ``build/eco/core/final.odb`` and
  ``final.gds``.
- ``make handoff`` gathers release 1.1's views into ``build/handoff``.
  Release 1.2's core views stand in ``build/eco/core/views``.
- The abstract is unchanged: the ECO'd core's ``gunnlod_core.lef`` is byte
  for byte release 1.1's (sha256 ``828c83da...``; ``make eco-views`` of
  2026-12-24, 17:21 UTC, at commit c2c406f, against release 1.1's build).
  Outline, pins, pin order, supply straps, obstructions and antenna areas
  are those of the tables under Pins.
- The Liberty views keep every pin and arc of release 1.1's. Their values
  differ by 0.0053 ns at most in the slow view, 0.0034 ns in the typical
  and 0.0022 ns in the fast (the same views compared number by number).
- The GDS changes only in the metal and via layers inside the outline:
  the touched nets' wires and vias, and the metal fill stripped and redrawn
  where they run. Base-layer comparison with release 1.1 (``make
  eco-base-layers``): every base layer identical at core and chip
  (release 1.2 run).
- The rules for placing the core in your chip are unchanged: orientation,
  origin grid, halos, blockages and the channel to the pad ring.

Chip
~~~~

- The chip on the ECO'd core keeps release 1.1's chip database: pads, bond
  plan, package, the routes to the core's pins and the supply straps are
  release 1.1's.
- Only the core's layout inside it changes. The chip's layout merge, seal
  ring and fill are redone with the ECO'd core's GDS (``make
  eco-chip-gds``).

Configuration bit
~~~~~~~~~~~~~~~~~

- Bit 55 of the ring's configuration word, reserved in release 1.1, is
  ``pileup_veto``, reset 0 (Interface, Control ring, Configuration word).
- At 1 a non-guard hit with its pile-up flag set is vetoed and counts once
  in ``vetoed_cnt``. At 0 the chip behaves as release 1.1.
- A host that writes 0 to bit 55 sees release 1.1's behaviour. Release
  1.1 ignored the bit; a host that sets it now turns the veto on.

Timing and supply
~~~~~~~~~~~~~~~~~

- Port budgets, input drivers, output loads and clock definitions are
  release 1.1's: the core's constraints are unchanged, and the ECO's
  additions lie inside the core.
- The new shadow bit crosses from ``ring_clk`` to ``core_clk`` inside the
  core under the bound of the other shadow bits (8.51 ns, no hold).
- Core sign-off of the ECO'd core: setup +1.573 ns, hold +0.064 ns
  (release 1.2 run).
- Power and static IR drop: ECO'd core 27.923 mW, 0.0695%; chip on it
  61.808 mW, 0.587% (release 1.2 run).
- Flat timing of chip and ECO'd core: setup +1.572 ns (func, slow), hold
  +0.063 ns (fast), every mode passes (release 1.2 run).

Scan
~~~~

Chains 0 and 3 hold 882 flip-flops each in release 1.2, one more than in
release 1.1, because each takes one of the two new flip-flops. The
configuration bit follows ``u_coinc/window_hit[4][42]`` on chain 0 and the
shadow bit follows ``u_ring/shift_register[31]`` on chain 3. Every other
chain is unchanged.

Release 1.1's test patterns therefore do not apply to release 1.2. The new
flip-flops move the pattern bits of chains 0 and 3 by one shift cycle, and
loading every chain takes 882 shift cycles. Generate the patterns again from
the ECO'd core's netlist.

The table below gives what your tester needs. It is written by ``make
eco-scan-table`` (part of ``make eco-docs``), which walks each chain in the
ECO'd core's database and stops if a chain forks or stops, or if its ports
or length differ from the ECO stage's stitch report.

- No lockup latch is added. Each new flip-flop stands between two registers
  of its own clock, so chain 0 keeps 1 lockup latch and chain 3 keeps 4,
  17 in all as in release 1.1.
- In test mode every domain runs on ``core_clk``. The domains name the
  functional clocks, so that you can see where each lockup latch sits.
- The inverters on the scan paths stand in pairs between two scan
  elements, so no link inverts its bit and every bit shifts in and out
  true.
- Scan flush and capture pass on the ECO'd core and on the chip on it
  (release 1.2 run, ``make eco-scan-flush``, ``eco-scan-flush-chip`` and
  ``eco-scan-capture``).

.. include:: integration_scan_eco.rst

Spare cells
~~~~~~~~~~~

- The change uses 9 of the 546 spares: 2 flip-flops, 2 muxes, an AND2, an
  OR2, a NOR2 and 2 buffers, in ``spare_ring_0``, ``spare_coinc_1`` and
  ``spare_coinc_3`` (Core flow, ECO stage (release 1.2), Results of the
  run). 537 stay free: 76 flip-flops and 461 gates.
- The two used flip-flops stand on chains 0 and 3; the other spare
  flip-flops stand on no chain.
- ``make eco-spare-table`` writes the spare table of the ECO'd core, with
  the used spares marked, to ``integration_spares_eco.rst`` from
  ``build/eco/core/final.odb``. ``make signoff`` runs it in its step
  ``eco-docs``; the table is ``integration_spares_eco.rst``.

Compact die
-----------

The compact die is revision B of release 1.2's function in a die of
2350 x 2350 um. Revision B adds 43 clock gates in front of 2,593 flip-flops
that hold their value in most cycles, and every register loads in the same
cycles as in release 1.2 (Clocking plan, compact die revision B). Its core
``gunnlod_core`` has the same ports, pin order, supply straps, constraints,
scan chains and spare-cell plan as the mission's, in a smaller outline. What
follows is what changes for you, and everything else in this guide holds.
Release 1.3's compact die, with release 1.2's RTL, is rebuilt from its
release commit 19479e1.

Views
~~~~~

- ``make compact-flow`` builds the core and the chip in ``build/compact``.
  The core's views are in ``build/compact/core/views`` and the hand-off set
  of both levels in ``build/compact/handoff`` (``make handoff-compact``).
- The abstract is 1591.68 x 1591.38 um. Its pins keep their layers,
  order and pitch, centred on the compact core's logic band (the tables
  under Pins give the mission's coordinates).
- The Liberty views keep every pin and arc of the mission's views. The new
  gates are inside the core and add no pin.

Placement in the chip
~~~~~~~~~~~~~~~~~~~~~

- Place the core in R0 with its origin on the same 9.12 x 15.96 um grid.
  The compact chip places it at (383.04, 383.04) um.
- The channel between the core and the supply ring is 20 um or more. It
  takes the pad nets and one row of antenna diodes (Chip floorplan and
  integration, Compact die).
- Halos, blockages and the rules for your supply straps are the mission's.
  The core's TopMetal1 supply straps keep their width and 75.6 um pitch
  over the smaller outline.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

- The 8 chains hold 881 flip-flops each (7,048 in all) and 16 lockup
  latches, so you shift 881 cycles to load every chain. Chain k enters and
  leaves on the mission's pins (``lk0_d[k]`` or ``lk1_d[k-6]``,
  ``out_d[k]``). The stitch follows the compact core's placement, so the
  mission's test patterns do not apply to it.
- Every new gate takes ``scan_en`` as its test enable, as the existing gates
  do. With ``scan_en`` at 1 every gate is open and the chains shift on every
  clock edge. In capture each gate opens only on its group's own load
  condition, so generate the patterns from revision B's netlist.
- The table below is written by ``make compact-docs`` from the routed core.
  It walks each chain through the clock gates and stops if a chain forks or
  stops, or if its ports or length differ from the stitch report.
- The spare-cell plan is the mission's: one cluster of 14 spares for every
  400 um of a unit's spread. Revision B's compact core holds 38 clusters,
  532 spares and 190 tie cells.

.. include:: integration_scan_compact.rst

Timing and supply
~~~~~~~~~~~~~~~~~

- Port budgets, drivers, loads, clocks and modes are the mission's.
- The buses are longer than on the mission's die (Bus plan, compact die
  revision B):

  =====  =======================  ===========  ===========  ==========
  bus    path                     length (um)  mission's    slack (ns)
  =====  =======================  ===========  ===========  ==========
  A      link receivers to banks  6,414        6,855        3.137
  B      banks to the sort        4,272        4,293        2.442
  C      slice buffers to pads    2,555        3,028        1.695
  =====  =======================  ===========  ===========  ==========

- Core sign-off of the compact core: setup +1.695 ns, hold +0.052 ns,
  14.774 mW, IR drop 0.082% (VDD). The chip on it: setup +2.093 ns, hold
  +0.317 ns, 48.657 mW, IR drop 0.400% (VDD) against the chip's 1.0% share.
  These come from the compact group of ``make signoff`` ahead of the
  release 1.4 run. At the rated duty the core draws 19.507 mW and the chip
  70.250 mW (Power of revision B at the rated duty).
- Flat timing of the compact chip and core: setup +1.695 ns (func, slow),
  hold +0.053 ns (fast), every mode passes.
- The clock tree's slew is 0.148 ns at most at the slow corner inside the
  core, against the 150 ps that the clocking plan sets. The input clock
  pads' nets are slower (up to 0.308 ns at slow for ``lk0_clk``), because
  the kit's input pad gives 0.208 ns even at its smallest table load.
- Output skew at the pads, data to ``out_clk``: +1.780 to +3.596 ns at
  slow and +0.477 to +1.525 ns at fast (mission's die: +1.772 to +3.631 ns
  and +0.478 to +1.544 ns). The chip's sign-off holds them to the board
  budget.

Package and board
~~~~~~~~~~~~~~~~~

The package, leads, bond plan and supply pairs are the mission's. Pad
centres move with the smaller die: Pad list, compact die revision B gives
them.


Package and board
-----------------

You find each pad's lead, cell, signal, side and the centres of the pad and
its bond pad in the pad list with bond order (Pad list). ``make
chip-padlist`` writes it from the chip's database and checks the bond
plan.

- Package: QFN56, 14 leads a side. Lead 1 is at the top of the west side and
  leads count counter-clockwise.
- Leads by side: west 55, 56 and 1 to 14 (16 pads), south 16 to 27 (12),
  east 28 to 44 (17), north 45 to 54 (10). Lead 15, at the south-west
  corner, is not bonded.
- Signal pads: 24 ``sg13g2_IOPadIn`` and 15 ``sg13g2_IOPadOut30mA``.

Supply pairs:

=======  ======  =================  =============================
pair     side    leads (VDD, VSS)   pads
=======  ======  =================  =============================
core 1   south   24, 25             ``u_pad_vdd_s0``, ``u_pad_vss_s0``
core 2   north   54, 53             ``u_pad_vdd_n0``, ``u_pad_vss_n0``
core 3   north   52, 51             ``u_pad_vdd_n1``, ``u_pad_vss_n1``
core 4   north   50, 49             ``u_pad_vdd_n2``, ``u_pad_vss_n2``
I/O 1    south   26, 27             ``u_pad_iovdd_s0``, ``u_pad_iovss_s0``
I/O 2    east    35, 36             ``u_pad_iovdd_e0``, ``u_pad_iovss_e0``
I/O 3    north   48, 47             ``u_pad_iovdd_n0``, ``u_pad_iovss_n0``
I/O 4    north   46, 45             ``u_pad_iovdd_n1``, ``u_pad_iovss_n1``
=======  ======  =================  =============================

- The I/O pairs stand nearest the output pads: one among the east outputs,
  the others at the east ends of the south and north sides.
- VDD and VSS of a pair sit side by side on adjacent leads.
- Core supply 1.2 V nominal (1.08 to 1.32 V over the corners). I/O supply
  3.3 V nominal (3.0 to 3.6 V over the corners).

Board timing, at the chip's pads:

=============================  ==============  ======================  ==========================
signals                        clock           board budget            load or drive
=============================  ==============  ======================  ==========================
``lkN_d``, ``lkN_frame``       ``lkN_clk``     input delay 1.0 to      driven like
                                               4.5 ns                  ``sg13g2_buf_4``
``out_d``, ``out_frame``       ``out_clk``     output delay 0.0 to     8 pF
                                               4.0 ns
``out_clk``                    from            forwarded in phase      8 pF
                               ``host_clk``
``ring_in``, ``ring_load``     ``ring_clk``    input delay 0 to 45 ns  driven like
                                                                       ``sg13g2_buf_4``
``ring_out``                   ``ring_clk``    output delay 0 to       8 pF
                                               45 ns
``rst_n``                      asynchronous    low 13 ns at least,     \-
                                               35 ns in test
``test_mode``, ``scan_en``     static          0 in functional use     \-
test inputs, ``rst_n``         ``core_clk``,   input delay 0 to        driven like
                               40 ns in test   10.0 ns                 ``sg13g2_buf_4``
test outputs                   ``core_clk``,   output delay 0 to       8 pF
                               40 ns in test   10 ns
=============================  ==============  ======================  ==========================

- In test mode the tester may change each input anywhere from the rise of
  ``core_clk`` at the pin to 10 ns after it, and strobes each output 10 ns
  before the next rise. An input that changes with the clock edge needs about
  3 ns of hold delay behind its pad against the 2.5 ns test-mode clock
  insertion. The core's hold repair in shift and capture puts that delay
  behind its own input pins, so you add none.

- The board's link clocks and ``host_clk`` run at 100 MHz, ``ring_clk`` at
  10 MHz and ``core_clk`` at 117.5 MHz. All are mutually asynchronous.
- The host captures ``out_d`` and ``out_frame`` on the rising edge of
  ``out_clk``.

Output drive into 8 pF:

- Every output pad is ``sg13g2_IOPadOut30mA``. Into 8 pF it takes 3.927 ns
  (rise) and 3.728 ns (fall) at the slow corner, 1.723 and 1.368 ns at the
  fast corner.
- The pad's Liberty view limits its ``pad`` pin to 2.63 pF, and its delay
  tables reach 30 pF. The chip's sign-off lists the output pads' ``pad``
  pins (``u_pad_out_*/pad``, ``u_pad_ring_out/pad``) under
  ``[[timing.macro_pin]]``, with the reason, so that the 8 pF load is held to
  the tables' range in place of the pad's limit.
- ``out_clk`` leaves through the same pad type as its data, so the pad
  delays cancel but for the edge and the derate. A data pad's fall with the
  early derate leads the clock pad's rise with the late derate by 0.58 ns at
  the slow corner. The core therefore launches its data at least 0.59 ns
  after ``out_clk`` at its pins, and the board's hold budget of 0.0 ns holds
  at the pads.
