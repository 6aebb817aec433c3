Chip floorplan and integration
==============================

The chip ``gunnlod`` holds the hardened core ``u_core`` (module ``gunnlod_core``)
in the centre of a square die, inside a ring of 55 pads with a corner cell at
each corner and I/O fillers between the pads. A supply ring runs between the
pads and the core, and TopMetal2 straps carry the supply across the core onto
its TopMetal1 supply pins. The chip has no logic of its own: each signal pad
connects straight to the core port of the same name.

.. image:: images/chip_floorplan.png
   :width: 600

The picture shows the placed chip with its power grid. You draw it from the
placement DEF with ``make chip-image``, and the routed chip below with
``make chip-final-image``.

.. image:: images/chip_final.png
   :width: 600

Die size
--------

The die is sized from the core's abstract, the pad ring's depth and the gap
that the supply ring and the routing channel need. The figures below are
those of the floorplan run on the routed core's abstract.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Item
     - Size (um)
     - Source
   * - Core, width x height
     - 1675.68 x 1678.32
     - core abstract (LEF)
   * - Seal-ring offset from the die edge
     - 70
     - kit's pad-ring setting
   * - Bond pad (``bondpad_70x70``)
     - 70
     - kit
   * - Pad cell depth
     - 180
     - kit, 80 x 180 um pads
   * - Pad ring depth
     - 320
     - sum of the three above
   * - Supply ring zone: 5 gap, 10 VDD, 5 space, 10 VSS, 5 offset
     - 35
     - ``CHIP_RING_*``
   * - Routing and diode channel to the core
     - 40
     - ``CHIP_CHANNEL``
   * - Margin each side
     - 395
     - 320 + 35 + 40
   * - Die side
     - 2480
     - see below

The core plus two margins gives 2468.32 um, which rounds up to 2470 um on the
10 um die step. The core's origin must also lie on a multiple of 9.12 um in x
(0.48 and 2.28 um track pitches) and 15.96 um in y (0.42 and 2.28 um), so that
the core's Metal and TopMetal1 tracks continue on the chip's tracks. At 2470 um
no such origin keeps the full 40 um channel on both the west and east sides,
so the floorplan script steps the die to 2480 um. The die is 2480 x 2480 um
(6.15 mm2) and the core takes 46% of it.

The core is placed at (401.28, 399.00) um in R0, so its west, east and south
pins face the pads of the same side. The channels between the core and the
rows' edge are 46.3 um (west), 48.0 um (east), 44.0 um (south) and
47.7 um (north).

Pad ring
--------

Each side spreads its pads evenly on a whole-micron slot over the 1840 um
pad row, so an I/O filler stands between any two pads. Some of the kit's
supply pads break its rules where they abut another pad, and the floorplan
stage fails if two pads have no filler between them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Side
     - Pads
     - Slot (um)
     - Order, in ring order
   * - West
     - 16
     - 115
     - north to south: ``lk0_d[5:3]``, ``lk0_clk``, ``lk0_frame``,
       ``lk0_d[2:0]``, then the same for link 1
   * - South
     - 12
     - 153
     - west to east: ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``ring_clk``, ``ring_in``, ``ring_load``, ``ring_out``, VDD, VSS,
       IOVDD, IOVSS
   * - East
     - 17
     - 108
     - south to north: ``out_d[5:0]`` (``out_d[0]`` first), ``out_frame``,
       IOVDD, IOVSS, ``host_clk``, ``out_clk``, ``out_d[11:6]``
   * - North
     - 10
     - 184
     - east to west: IOVSS, IOVDD, IOVSS, IOVDD, then VSS, VDD three times

Each link's clock and frame pads sit in the middle of its six data pads, in
the order of the core's west pins, so that the clock lies next to its data
and no link wire crosses another. The east side puts seven output pads on
each side of its I/O supply pair, and ``host_clk`` beside ``out_clk``. The
I/O pairs of the south and north sides stand at their east ends, nearest the
output pads.

The core's south pins run ``core_clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``ring_clk``, ``ring_in``, ``ring_load``, ``ring_out`` from west
to east, the pad order, so the eight wires in the south channel do not
cross. The core's pins, supply straps and budgets are listed in Gunnlod-EVB
integration.

Bond plan
---------

The package is a QFN56 with 14 leads a side. Lead 1 is at the top of the west
side, and leads count counter-clockwise: 1 to 14 on the west side, 15 to 28 on
the south side, 29 to 42 on the east side and 43 to 56 on the north side.
Each side's pads take consecutive leads from a first lead:

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Leads
   * - West
     - 16
     - 55, 56, 1 to 14
   * - South
     - 12
     - 16 to 27
   * - East
     - 17
     - 28 to 44
   * - North
     - 10
     - 45 to 54

Lead 15, at the south-west corner, is not bonded. The pad-list script checks
the bond plan on the chip's database and fails on any of these: a lead bonded
twice, a pad bonded beyond two leads round a corner, an unbonded lead that is
not a corner lead, a supply pair whose pads or leads are not side by side,
and a lead order that differs from the pads' order round the ring. Bond wires
from a convex pad ring to a convex lead ring cross only in that last case.
The wire angles and lengths need the package drawing and are not checked.

You generate the pad list (Pad list, and ``padlist.csv`` beside it) with
``make chip-padlist``. It gives each pad's lead, cell, signal, side, and the
centres of the pad and its bond pad. It reads the placed chip unless you set
``PADLIST_STAGE=final`` for the routed one, as the committed list does.

Power
-----

Every pad carries the core rails (VDD, VSS) and the I/O rails (IOVDD, IOVSS)
along the ring by abutment. The four VDD and four VSS pads feed the core
rails, and the four IOVDD and IOVSS pairs the I/O rails.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width (um)
     - Pitch (um)
   * - Supply ring, north and south sides
     - TopMetal2
     - 10
     - 5 apart
   * - Supply ring, west and east sides
     - TopMetal1
     - 10
     - 5 apart
   * - Straps across the core and channels
     - TopMetal2
     - 10
     - 75.6
   * - Straps in the north and south channels
     - TopMetal1
     - 10
     - 75.6
   * - Rails of the channel rows
     - Metal1
     - 0.44
     - 3.78

The pads' core rails end 2 um or more inside their inner edge, so the
ring's own pad connection finds none of them. The power-grid stage draws
straps of the ring's width (10 um) from each VDD and VSS pad to its ring
wire instead, two a pad, at least 15 um apart and clear of every other wire:

.. list-table::
   :header-rows: 1

   * - Pad
     - Pad rail
     - Strap layer
     - Joint to the ring
   * - ``sg13g2_IOPadVdd``
     - ``vdd`` on TopMetal2, 15 um deep
     - TopMetal2
     - overlap with the outer (VDD) ring wire
   * - ``sg13g2_IOPadVss``
     - ``vss`` on TopMetal1, 18 um deep
     - TopMetal1, under the VDD ring wire
     - the ring's 10 x 10 um TopVia2 array on the inner (VSS) ring wire

The core's supply pins are its 22 VDD and 22 VSS TopMetal1 straps, and a
macro grid drops a via at each crossing with a chip TopMetal2 strap: 484
vias on each rail. At the kit's current limits (16 mA/um on TopMetal2,
15 mA/um on TopMetal1), each ring side carries 160 mA (TopMetal2) or 150 mA
(TopMetal1) on each rail, and each pad strap 150 mA or more. The
specification gives 1.0% of static drop to this level, from the pads to the
core's pins, and 2.0% to the core.

Sign-off feeds VDD and VSS at the pads alone: ``[power] sources`` in
``signoff/gunnlod.toml`` lists one point a strap, on the pad's rail, and the
power-grid stage prints the list (``pdn: sources.VDD = ...``). The I/O rails
IOVDD and IOVSS run only through the pads by abutment; each has a port on its
four bond pads, and sign-off's grid check finds each in one piece.

When you change the pad ring, run ``make checks-feed-points``. It reads the
chip's power-grid database, finds each supply pad's rail and the straps that
leave it, and fails when the configuration lists a point that lies on no
such strap or leaves one out. On a failure it prints both lists as the
configuration writes them.

Antenna protection
------------------

The pads' views carry no antenna areas, so the router's antenna check
cannot see the gate behind an output pad's ``c2p`` input. The placement
stage puts an ``sg13g2_antennanp`` diode on the chip's rows beside each of
the 24 core inputs and beside the ``c2p`` input of each of the 15 output
pads, 39 diodes in all. The routing stage repairs what is left with the
same diode at a ratio margin of 10%.

Routing
-------

The 39 nets between the pads and the core route on Metal2 to TopMetal1, as
the specification allows. TopMetal2 carries only the supply. Each signal
pad's port sits on its bond pad, which is drawn on every layer from Metal2
up: the floorplan stage moves the ports from the bond pad's TopMetal2 onto
its TopMetal1, so that no signal shape lies on TopMetal2. The routing stage
fails on global-route overflow, on a router violation, on an antenna
violation left after repair and on a pad net without wires.

Seal ring, fill and layout merge
--------------------------------

Three steps turn the final DEF into the chip's layout, each a file under
``build/chip``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Step
   * - ``merged.gds``
     - KLayout reads the DEF with the kit's layer map, takes pads, bond pads
       and cells from the kit's layouts and then the core from
       ``CHIP_CORE_GDS`` (``build/core/final.gds``), which carries its SRAMs.
       Kit cells that both hold stay as the kit draws them; the step stops
       when a cell that both layouts name is drawn differently. It also fails
       if a cell has no layout or was renamed on merging. Pins go to datatype 2
       and their labels to 25.
   * - ``sealed.gds``
     - the kit's ``sealring.py`` draws its seal-ring cell over the whole die
       in the top cell, from the die size in the DEF
   * - ``final.gds``
     - ``flow/chip/fill.py`` fills inside the seal ring's inner edge, 6 um
       clear of it, with fill cells in the top cell

The kit's ``filler.py`` works flat over the whole die and is slow at this
size, so the fill is the flow's own, on KLayout's ``fill_region``. Activ and
GatPoly fill stay 2 um clear of every placed cell. Metal fill stays 2 um
clear of every cell but the core, and 0.6 um off the core's outline (the
larger of the kit's MFil.b and MFil.c). The core carries its own Metal1 to
Metal5 fill, made in its final stage and checked by its own DRC. The step
stops if a chip fill square lies within 0.6 um of the core's outline. Every
pattern lies on a grid from the die's origin.

.. list-table::
   :header-rows: 1

   * - Layers
     - Pattern (um)
     - Clearance (um)
   * - Activ, GatPoly
     - 4.6 x 4.6 Activ and 3.8 x 4.6 GatPoly side by side, 9.6 x 5.4 step
     - 2 from cells
   * - Metal1, Metal5
     - 4.8 squares at 6.0
     - 0.5 from the layer
   * - Metal2
     - 4.8 squares at 5.3, then 1.4 squares at 1.9 in what is left
     - 0.5 from the layer
   * - Metal3, Metal4
     - 4.8 squares at 6.0, then 1.4 squares at 1.9 in what is left
     - 0.5 from the layer

TopMetal1 and TopMetal2 get no fill: the supply ring and straps hold more
than their 25% minimum. The fill step prints each layer's share of the die;
the kit's density rules judge it in sign-off.

Flow
----

The chip flow reads the core's views and builds the chip in stages, each of
which writes a database and a DEF under ``build/chip``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Output
     - Step
   * - ``chip-synth``
     - ``synth/gunnlod.v``
     - synthesis of the pads and the core as a black box, no buffers
   * - ``chip-floorplan``
     - ``floorplan.odb``
     - die, rows, tracks, pad ring, bond pads, core placement
   * - ``chip-pdn``
     - ``pdn.odb``
     - supply ring, straps and the core connection
   * - ``chip-place``
     - ``place.odb``
     - antenna diodes, legalised
   * - ``chip-padlist``
     - ``doc/padlist.rst``, ``doc/padlist.csv``
     - pad list with the bond plan check
   * - ``chip-image``
     - ``doc/images/chip_floorplan.png``
     - picture of the placed chip
   * - ``chip-route``
     - ``route.odb``
     - global route, antenna repair, detailed route
   * - ``chip-final``
     - ``final.odb``, ``final.def``
     - supply check and the final database
   * - ``chip-gds``
     - ``final.gds``
     - layout merge, seal ring and fill
   * - ``chip-final-image``
     - ``doc/images/chip_final.png``
     - picture of the routed chip
   * - ``chip-signoff``
     - ``so_full/report.json``
     - whole sign-off of the chip

Every stage, from synthesis to the layout merge, reads the routed core's
hand-off views in ``build/core/views``: ``gunnlod_core.lef``,
``gunnlod_core.gds`` and one Liberty view a corner, each written in a session
of its own from the core's constraints without their driving cells. The
stages depend on these files by content, so make builds the core's back end
first and routes the chip again whenever a view changes. The chip's sign-off,
flat timing and hand-off read the same folder.

You can start a chip before the core is routed with ``make chip-early``. It
writes an abstract and timing views from the core's placed database
(``CHIP_CORE_DB``) into ``build/chip_early/core``, synthesizes the chip on
them into ``build/chip_early/synth`` and runs the early sign-off in
``build/chip_early/so_early``. Nothing in ``build/chip`` or in a hand-off
reads that folder. From a placed core the wires are estimated. From an
earlier stage (``make chip-early CHIP_CORE_DB=build/core/scan.odb -o
build/core/scan.odb``) the arcs hold the core's cells alone.

Results
-------

These figures come from the chip built on the routed core's hand-off views
and layout at commit c228444 (``make chip-gds``), and from its whole
sign-off (``signoff run signoff/gunnlod.toml``, verdict SIGNOFF PASS, 31
checks passed, 3 not applicable).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Synthesis
     - 56 cells: 55 pads and ``u_core``, no buffers
   * - Die
     - 2480 x 2480 um, core at (401.28, 399.00) um
   * - Power grid
     - 16 straps join the 8 core supply pads to the ring; every shape of
       VDD, VSS, IOVDD and IOVSS connected
   * - Placement
     - 39 diodes legalised, check clean
   * - Bond plan
     - 55 pads on leads, lead 15 unbonded, no crossing wires, pairs side by side
   * - Routing
     - 39 nets, 18,830 um, 295 vias, 0 gcell edges over capacity,
       0 router violations, 0 antenna violations, no signal above TopMetal1
   * - Fill, share of the die
     - Activ 37.1%, GatPoly 16.2%, Metal1 42.8%, Metal2 38.5%, Metal3 52.8%,
       Metal4 57.1%, Metal5 56.1%, TopMetal1 32.0%, TopMetal2 33.0%;
       the kit's density rules pass
   * - DRC
     - 0 markers over the kit's main and extra rules and density; the 730
       Pad.fR markers where a bond pad meets its I/O cell are the kit's and
       not counted
   * - LVS
     - 370 instances, 82 nets and 43 ports compared, no open, short or port
       fault
   * - Static IR drop
     - VDD 0.587% (7.04 mV), VSS 0.298% (3.58 mV), limit 1.0%, at
       61.82 mW of which the core draws 27.92 mW
   * - Timing
     - worst setup +2.117 ns, worst hold +0.327 ns, over every mode and
       corner
   * - Levels
     - the core's own whole run says PASS on the same layout and RTL
   * - Early sign-off of the netlist
     - PARTIAL, the best verdict of an early run: lock, constrained (26 items),
       exceptions (3) and sdc (33) pass

Compact die
-----------

The compact die carries revision B of the core function (release 1.2's
patched RTL with 43 more clock gates, Clocking plan, compact die revision B),
the same 55 pads on the same sides and in the same order, and the same bond
plan to the QFN56. Its die is at most 5,535,360 um2, 90% of the mission's
6,150,400 um2, and square. On the 10 um die step that allows a side of
2350 um (5,522,500 um2). The flow and its settings are in
``flow/compact.mk`` (``make compact-flow``), and its layouts are built in
``build/compact``.

.. image:: images/compact_chip.png
   :width: 600

Die and core outline
~~~~~~~~~~~~~~~~~~~~

At the mission's 395 um margin a 2350 um die leaves 1560 um for the core's
block. The origin rule above then limits the block to 1553.72 um across
(origin 401.28 um, the next multiple of 9.12 um above 395) and 1556.00 um up
(origin 399.00 um). After the block's 7.68 and 7.56 um margins the core is
1537.92 x 1538.46 um, and the cells and SRAMs fill 65.1% of it. That core
placed with 193 gcell edges over the router's adjusted capacity in the spine
between the bank columns (Compact die runs), so the margin is taken from the
channel instead.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Item
     - Size (um)
     - Source
   * - Pad ring depth
     - 320
     - as the mission's die
   * - Supply ring zone
     - 35
     - as the mission's die
   * - Routing and diode channel to the core
     - 20
     - ``COMPACT_CHIP_CHANNEL``
   * - Margin each side
     - 375
     - 320 + 35 + 20
   * - Largest block, both ways
     - 1591.96
     - 2350 - 375 - 383.04 (origin, 42 x 9.12 and 24 x 15.96)
   * - Core, width x height
     - 1576.32 x 1576.26
     - 3,284 sites of 0.48 um, 417 rows of 3.78 um
   * - Block, width x height
     - 1591.68 x 1591.38
     - core plus the block's margins, 2,532,968 um2 (the largest block that the
       origin rule allows: one more site column gives 1592.16 um)
   * - Die side
     - 2350
     - 5,522,500 um2

The channel holds one row of antenna diodes beside the core's pins (39 in
the mission's chip) and the pad wires, which run straight from each pad to
the core's pin of the same side. A diode row needs 3.78 um plus the core's
4 um halo, so 20 um leaves room for four rows. The supply ring and the pad
ring keep their widths, since the ring's current and the pads do not
change.

The core is placed at (383.04, 383.04) um in R0. The channels between the
core and the rows' edge are 28.0 um (west), 20.3 um (east), 28.0 um (south)
and 20.6 um (north). The chip's global route had no gcell edge over
capacity, and its 39 pad nets and 39 diodes routed with no router or antenna
violation (``make compact-flow``, commit 113f7f3).

The cells (673,952 um2 with every flip-flop at its scan twin's area) and
the SRAMs (867,004 um2) fill 62.0% of the core area, against 55.8% on the
mission's die. The core's sign-off goal is the block's area, at most
2,533,000 um2.

Pad ring and bond plan
~~~~~~~~~~~~~~~~~~~~~~

The pad rows are 1710 um long. Each side keeps its pads in the mission's
order, on a whole-micron slot, with a filler between any two pads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Side
     - Pads
     - Slot (um)
     - Leads
   * - West
     - 16
     - 106
     - 55, 56, 1 to 14
   * - South
     - 12
     - 142
     - 16 to 27
   * - East
     - 17
     - 100
     - 28 to 44
   * - North
     - 10
     - 171
     - 45 to 54

The pad list of the compact die (``padlist_compact.rst``) is generated by
``make compact-docs`` from the routed chip, and the pad-list script checks
the bond plan on it as it does on the mission's die.

Results
~~~~~~~

The compact die's figures below come from the compact group of ``make
signoff`` on revision B's layout (``make signoff-group-compact``, layout
scripts of ae75e0e), ahead of the release 1.4 run. The mission's come from
the release 1.3 run (``make signoff`` at commit 19479e1, Release 1.3
record). Both levels of the compact die give SIGNOFF PASS, with no waiver
and no pending row of their own. Release 1.3's compact die, with release
1.2's RTL, gave setup +1.824 ns, hold +0.379 ns and 61.318 mW at the chip in
that run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Compact die, revision B
     - Mission's die
   * - Die area
     - 5,522,500 um2 (goal at most 5,535,360)
     - 6,150,400 um2
   * - Core block area
     - 2,532,968 um2 (goal at most 2,533,000)
     - 2,812,330 um2
   * - Chip sign-off
     - PASS, 30 passed
     - PASS, 30 passed
   * - Core sign-off
     - PASS, 29 passed
     - PASS, 29 passed
   * - Chip setup and hold
     - +2.093 ns, +0.317 ns
     - +2.117 ns, +0.327 ns
   * - Flat timing, every mode
     - setup +1.695 ns (func, slow), hold +0.053 ns (fast)
     - setup +1.572 ns, hold +0.063 ns
   * - Power
     - 48.657 mW, core 14.774 mW (goals 53.1 and 19.2 mW)
     - 61.819 mW, core 27.922 mW
   * - Static IR drop, chip
     - VDD 0.400% (4.80 mV), limit 1.0%
     - VDD 0.587%, VSS 0.298%
   * - Fill, share of the die
     - Activ 38.4%, GatPoly 15.2%, Metal1 43.0%, Metal2 36.9%, Metal3 52.0%,
       Metal4 56.4%, Metal5 55.4%, TopMetal1 42.6%, TopMetal2 33.7%
     - Activ 37.1%, TopMetal1 32.0%
   * - Flat chip DRC
     - open only on the 8,192 ``metal1_pin_Offgrid`` markers of the kit's
       SRAMs (its pending row)
     - the same
