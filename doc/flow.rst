Core flow
=========

The core ``gunnlod_core`` is synthesized from the RTL and then laid out by a
row of Tcl stages in ``flow/core``. Each stage starts from the database that
the stage before it saved and writes its own database and DEF under
``build/core``. You build the placed core from a clean checkout with::

    make core-place

``make`` reruns a stage only when the content of one of its inputs changes. A
stamp under ``build/core/stamp`` holds the hash of every input file, kit view
and setting of the stage, and a stage that is run again with equal inputs
leaves the stamps of the stages after it unchanged. Dates play no part. The
tools that run each step are listed in Tools (Steps and their tools). Every
tool call runs on ``THREADS`` threads (4 unless you set it).

.. image:: images/core_place.png
   :width: 600

The picture shows the placed core with its ten SRAMs: the bank array of two
columns of four across the north, the slice-buffer pair in the south and the
logic band between them. You can draw it again from the placed DEF with
``make core-image``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Stage (target)
     - Output
     - What it does
   * - Synthesis (``core-synth``)
     - ``synth/gunnlod_core.v``
     - Maps the RTL at the slow corner with ``NBINS`` as the top's
       parameter. Registers are kept with their source's polarity, and clock
       gates come only from the ``gl_ckgate`` instances.
   * - Floorplan (``core-floorplan``)
     - ``floorplan.odb``, ``.def``
     - Sizes the core, places the SRAMs, cuts the rows round them, makes
       the tracks and places the pins.
   * - Power grid (``core-pdn``)
     - ``pdn.odb``, ``.def``
     - Joins the supply pins and builds the core and SRAM grids.
   * - Scan swap (``core-scan``)
     - ``scan.odb``, ``.def``
     - Replaces every flip-flop by its scan twin.
   * - Placement (``core-place``)
     - ``place.odb``, ``place.def``
     - Places the cells for timing, stitches the scan chains, buffers the
       ports, repairs slew and load, legalises, and estimates the routes and
       the timing.
   * - Timing by mode (``core-timing``)
     - ``runs/core_place_timing.txt``
     - Times the placed core in each mode, one session a mode.
   * - Targets (``core-check-floorplan``)
     - pass or fail
     - Holds the placed core and the flow's settings to the floorplan and
       scan targets (below).

Settings by stage
-----------------

The settings live in ``flow/common.mk``. Each one is exported to the stage
scripts.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Stage
     - Setting
     - Value and reason
   * - All
     - ``SLOW_LIB_FILES``
     - The kit's slow corner (1.08 V, 125 C) with the SRAM views last. The
       SRAM views are run-time copies under ``build/core/kit``: the kit gives
       ``A_DOUT`` a capacitance limit of 6.4e-14 in a 1 pF unit, which no
       load meets, so repair buffered all 480 read bits. The copies give
       0.064 pF, the range of the pin's own tables.
   * - All
     - ``DONT_USE_CELLS``
     - Pad cells, the kit's barred cells (``sg13g2_sighold``,
       ``sg13g2_dfrbp_2``), the clock gates and the scan flip-flops. Clock
       gates come only from ``gl_ckgate`` and scan twins only from the scan
       swap.
   * - Synthesis
     - ``NBINS`` = 36
     - Histogram bins, passed to the top as its parameter. 36 brings the
       logic cells nearest 30,000 (below).
   * - Floorplan
     - ``CORE_UTILISATION`` = 56
     - Cells and macros over the core, with every flip-flop counted at its
       scan twin's area, since the twins are what is placed.
   * - Floorplan
     - ``CORE_SIDE``
     - Empty: the side is derived. At RTL freeze you set it to fix the
       outline.
   * - Floorplan
     - ``BANK_CHANNEL`` = 90, ``BANK_SPINE`` = 100, ``SLICE_CHANNEL`` = 90
     - Channel and spine widths in um, derived in the specification
       (Physical plan, Bank array, channels and spine).
   * - Floorplan
     - ``MACRO_HALO`` = 10
     - Rows stop 10 um short of every SRAM.
   * - Floorplan
     - Tracks
     - Metal1 to Metal5 at 0.48 um in x and 0.42 um in y, on the site grid;
       TopMetal1 at 2.28 um. The core's margin in the die is 7.68 um by
       7.56 um, whole tracks of each direction.
   * - Power grid
     - Straps
     - Metal1 rails; TopMetal1 straps 2.2 um wide at a 75.6 um pitch, which
       are the core's supply pins; Metal5 straps 2.0 um wide at a 36 um
       pitch over each SRAM. TopMetal2 is left to the chip.
   * - Placement
     - ``PLACE_DENSITY`` = 0.55
     - At NBINS 32 the route estimate put 1 to 4 gcell edges beside the
       bank pins over the reduced capacity at 0.60, and none at 0.55. At
       NBINS 36 and 0.55 it puts 10 edges one track over.
   * - Placement
     - Layer adjustments
     - Metal2 0.65, Metal3 0.5, Metal4 to TopMetal1 0.15, so that the
       estimate leaves room for pin access on the low layers.
   * - Placement
     - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - Metal2 to TopMetal1.
   * - Scan
     - ``SCAN_CHAINS`` = 8
     - Chain k enters on ``lk0_d[k]`` (``lk1_d[k-6]`` from k = 6) and
       leaves on ``out_d[k]``.

Floorplan
---------

The floorplan stage measures the netlist and sizes the core from it::

    side = sqrt((cell area + macro area) / 0.56)

Every flip-flop counts with its scan twin's area (63.5 um2 in place of
49.0 um2). The macro plan sets a floor of 1,432 um: four bank rows, two
channels, the slice-buffer pair and a logic band of 300 um. The bank array
is centred across the north edge, and the slice-buffer pair is centred on the
south edge. The specification derives each of these sizes (Physical plan,
Outline).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (NBINS 36)
     - Value
   * - Cell area with scan twins
     - 675,844 um2
   * - Macro area (8 x 256x48, 2 x 512x64)
     - 867,004 um2
   * - Side from the area at 56%
     - 1,659.8 um
   * - Core
     - 1,660.32 x 1,663.20 um
   * - Block (the core and its margins)
     - 1,675.68 x 1,678.32 um
   * - Utilisation at the floorplan
     - 55.9%
   * - Utilisation after placement
     - 57.0%

These figures come from ``make core-floorplan`` and ``make
core-check-floorplan`` on the frozen RTL. Without the scan growth (573,343 um2
of synthesized cells at NBINS 36) the same rule gives 1,604 um. At NBINS 32
that rule gave 1,591 um, and a core of that side was tried. Placed setup was
-0.067 ns in func mode and 23 gcell edges were over the reduced capacity,
against +1.160 ns and none at 1,646 um (Core placement runs, Core side).

The rows stop 10 um short of every SRAM. No further placement blockage is set,
because at a target density of 0.55 the channels and the spine hold their logic
with no gcell edge over capacity.

The pins stand on the west, east and south edges in the pad ring's order
(Pad list). The west and east pins are centred on the logic band
at a 20 um pitch on Metal3, and the south pins start at the west end at a
40 um pitch on Metal4. No pin stands on the north edge.

Scan
----

The scan swap rebuilds each flip-flop as its scan twin under its own name
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and the like), with its scan
enable on ``scan_en``. After global placement the stitch cuts the flip-flops
into eight bands of equal count from north to south, and orders each band by
clock domain (links, ring, core, host) and then in 40 um columns up and down. A
lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low) stands
wherever a chain changes domain, and a mux on ``scan_en`` in front of each
``out_d[k]`` driver takes the chain's last bit. No domain's run ends on a
synchroniser's first stage. No first stage therefore drives a latch or the
output mux.

Spare cells
-----------

The placement stage adds a set of spare cells for metal-only changes
(``flow/core/spares.tcl``). It runs right after the scan stitch, which keeps
every spare out of the chains, and before port buffering and repair, so that
detailed placement legalises the spares with the rest.

Clusters:

- A unit is the first level of an instance's name (``u_hist``, ``u_sort``
  and so on), found by query on the globally placed cells.
- Each unit takes one cluster for each 2,000 of its cells, and one more while
  any of its cells lies over 400 um (Manhattan) from its nearest cluster, up
  to one cluster for each 250 cells. Tie cells are left out.
- Cluster centres are found by k-medians on the unit's cells, seeded farthest
  first from the median cell. Each cluster is placed on the unit's cell
  nearest its centre.
- Each cluster holds 14 spare cells and 5 tie cells (273.98 um2).

.. list-table:: Spare cells in each cluster
   :header-rows: 1
   :widths: 24 8 12 56

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - 5.44
     - Inversion; with NAND2 and NOR2 it builds any function
   * - ``sg13g2_nand2_1``
     - 2
     - 7.26
     - Any function, with INV
   * - ``sg13g2_nor2_1``
     - 2
     - 7.26
     - Any function, with INV
   * - ``sg13g2_and2_1``
     - 1
     - 9.07
     - Enable or qualifier term without an inverter
   * - ``sg13g2_or2_1``
     - 1
     - 9.07
     - Set or merge term without an inverter
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.52
     - Compare or count bit
   * - ``sg13g2_a22oi_1``
     - 1
     - 10.89
     - Select term; the cell used most in the placed netlist (6,023 of
       37,137 in the release run)
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - Select or bypass of one bit
   * - ``sg13g2_buf_2``
     - 1
     - 9.07
     - Repeater on a rewired net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.50
     - Register bit or pipeline stage, with reset, on the unit's own clock

Connections:

- Gate inputs are tied low by ``sg13g2_tielo``. Gate outputs are left open.
- Flip-flops: ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high by
  ``sg13g2_tiehi``, ``Q`` open.
- A tie cell drives 8 pins at most, the kit's fanout limit.
- Each flip-flop's ``CLK`` is on the clock root (port or test-mode clock
  mux) that most flip-flops of its cluster's cells use. The tree builder
  takes it as a sink, and a metal-only change finds it clocked.
- Gates, tie cells and tie nets are ``dont_touch``. Flip-flops are not,
  because the tree builder must reconnect their clock pins and stops on a
  ``dont_touch`` instance.
- The floorplan check, the scan flush and the scan capture set tied spare
  flip-flops apart from the chains. A ``spare_*`` flip-flop whose ``D``,
  ``SCD`` or ``SCE`` leaves its tie counts as an unchained scan flip-flop and
  fails them.

Size, from the release 1.1 run (commit 00bb808, ``make signoff`` from a clean
checkout, placement log and ``doc/integration_spares.rst``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Clusters
     - 39
   * - Spare cells
     - 546 (468 gates, 78 flip-flops)
   * - Tie cells
     - 195
   * - Area, spares and ties
     - 10,685.0 um2
   * - Share of the routed core's cell area (762,920 um2)
     - 1.40%
   * - Clusters by unit
     - ``u_hist`` 6, ``u_sort`` 4, ``u_coinc`` 4, ``u_banks`` 6,
       ``u_sbuf`` 5, ``u_merge`` 4, ``u_lrx0`` 3, ``u_lrx1`` 2,
       ``u_framer`` 1, ``u_ring`` 3, ``u_clkrst`` 1
   * - Reach at global placement (farthest cell of a unit from its nearest
       cluster)
     - 253 to 391 um; ``u_banks`` 506 um and ``u_clkrst`` 1,640 um, both at
       their cluster limit

Two units stay over the 400 um bound at global placement. ``u_banks``
(506 um, 1,460 cells, over both channels and the spine) reaches its limit
of one cluster for each 250 cells, and ``u_clkrst`` (19 cells, one cluster)
has its reset synchronisers and their ``rst_n`` split buffers beside every
domain's registers, across the band. On the routed database the reach is
6 to 1,633 um, over 400 um for 3 of 39 clusters (``u_banks`` 508,
``u_clkrst`` 1,633, ``u_ring`` 432 um), since repair buffers join the
units. Commit 129bc47, before the placement guides, had 38 clusters, 532
spares and 190 ties (10,411.0 um2), with 6 clusters over 400 um routed. The
integration guide (Spare cells) lists every spare's type and place, and each
cluster's reach, from the routed database.

Sign-off of the routed core with spares, ``signoff run
signoff/gunnlod_core.toml --only`` design, size, structure, equiv, rtl,
crossings, gatesim, placement, macros, grid, routing, antenna, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and lvs on the build of commit 129bc47: 23 checks pass,
``frozen`` is not applicable (nothing frozen). ``--only drc`` on the same
GDS passes with no marker (density rules not run). Against the release run
(commit 54f5264):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - With spares
   * - Placed cells
     - 39,300
     - 40,496
   * - Cell area
     - 742,405 um2
     - 757,857 um2
   * - Utilisation
     - 58.28%
     - 58.84%
   * - Setup slack (func, slow)
     - +1.648 ns
     - +1.728 ns
   * - Hold slack (func, fast)
     - +0.074 ns
     - +0.076 ns
   * - Clock skew
     - 0.411 ns
     - 0.354 ns
   * - Port skew
     - 0.222 ns
     - 0.188 ns
   * - Clock slew at typical
     - 61 ps
     - 54 ps
   * - Power (clock)
     - 26.94 mW (8.47 mW)
     - 27.72 mW (8.90 mW)
   * - IR drop
     - 0.082%
     - 0.078%
   * - Router violations
     - 0
     - 0

The cell area grew by 15,451 um2: 10,411 um2 of spares and ties, and 5,040 um2
of tree, repair and hold cells of the new placement. The clock power rises by
0.43 mW with the 78 spare flip-flops on the trees (count of
``sg13g2_sdfrbpq_1`` instances named ``spare_*`` in release 1.1's
``build/core/final.def``). An earlier set of 32 clusters (commit e9856c6)
passed the same checks and the DRC deck with setup +1.538 ns, hold +0.083 ns
and clock skew 0.656 ns. Slack and skew follow each run's placement.

Results at placement
--------------------

Slow corner, 5% derate, ideal clocks, wires from the global route estimate,
NBINS 36, from ``make core-place`` and ``make core-timing`` in the release
run (commit 54f5264).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Target
     - Measured
   * - Worst setup slack, func
     - -0.43 ns or better
     - +1.161 ns
   * - Total negative slack, func
     -
     - 0 ns
   * - Worst setup slack, shift and capture
     -
     - +17.844 ns
   * - Gcell edges over capacity
     - none
     - 1, one track
   * - Cells after placement
     -
     - 37,137
   * - Scan chains
     - 8
     - 8, of 880 to 881 flip-flops
   * - Lockup latches
     -
     - 18

The worst func path is the slice buffers' read: 6.759 ns from the SRAM clock to
``A_DOUT`` and 0.334 ns of setup leave 1.161 ns, as the specification's budget
gives (Physical plan, Read-path budgets). Hold reads -0.735 ns before the clock
tree (the SRAMs' data and address hold at the slow corner). The clock tree
stage repairs it.

The estimate misses its own target of no gcell edge over capacity: 1 edge
is one track over the reduced capacity (24 tracks, 25 used), where channel B
meets the spine (x 885.6 to 892.8 um, y 1,209.6 to 1,216.8 um). The routed
core has no router violation. At NBINS 32 and the same density there was
none.

Units at placement
------------------

The placer arranges the logic band by connectivity, not by the floorplan's
intent (specification, Physical plan, Logic band). The table gives the median
lower-left corner of each unit's cells in ``place.def`` at NBINS 36 of the
release run (commit 54f5264, in um from the block's south-west corner)
against that intent. Timing is met either way.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Median x, y
     - Sketch and placement
   * - ``u_lrx0``
     - 87, 1,274
     - Up the west edge beside the bank array, not in the band.
   * - ``u_lrx1``
     - 153, 885
     - West end of the logic band, as intended.
   * - ``u_merge``
     - 594, 945
     - Beside the spine's foot, on its west side.
   * - ``u_banks``
     - 836, 1,206
     - In the channels and the spine, as intended.
   * - ``u_sort``
     - 1,116, 805
     - East of the spine's foot, not under it.
   * - ``u_hist``
     - 1,495, 605
     - Along the east edge, not under the spine.
   * - ``u_sbuf``
     - 830, 253
     - Round the slice-buffer pair, as intended.
   * - ``u_coinc``
     - 255, 438
     - South-west, not south-east.
   * - ``u_framer``
     - 626, 703
     - Middle of the band, not at its east end. Its output registers reach
       the east pins over 1,337 um of routed wire with 1.981 ns of slack
       (Bus plan).
   * - ``u_ring``
     - 341, 718
     - West half of the band, north of the intended south-west corner.

Cells by unit
-------------

Logic cells leave out buffers. The counts come from ``units.rpt`` of
``make core-synth``. NBINS 36 is the frozen RTL's.

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 13 13 22

   * - Unit
     - NBINS 16
     - NBINS 32
     - NBINS 36
     - NBINS 48
     - First estimate (32)
   * - ``u_lrx0``, ``u_lrx1``
     - 3,721
     - 3,714
     - 3,719
     - 3,724
     - 3,200
   * - ``u_merge``
     - 1,957
     - 1,962
     - 1,957
     - 1,962
     - 2,300
   * - ``u_banks``
     - 1,461
     - 1,465
     - 1,459
     - 1,467
     - 2,500
   * - ``u_hist``
     - 3,742
     - 7,178
     - 8,156
     - 10,493
     - 6,800
   * - ``u_sort``
     - 2,920
     - 4,640
     - 5,088
     - 6,408
     - 2,500
   * - ``u_sbuf``
     - 1,668
     - 1,677
     - 1,674
     - 1,676
     - 800
   * - ``u_coinc``
     - 5,797
     - 5,805
     - 5,826
     - 5,806
     - 4,000
   * - ``u_framer``
     - 1,434
     - 1,445
     - 1,421
     - 1,440
     - 2,000
   * - ``u_ring``
     - 585
     - 585
     - 585
     - 585
     - 2,800
   * - ``u_clkrst`` and top
     - 228
     - 155
     - 159
     - 163
     - 300
   * - Logic cells
     - 23,513
     - 28,626
     - 30,044
     - 33,724
     -
   * - Buffers
     - 1,883
     - 2,159
     - 2,251
     - 2,530
     -
   * - All cells
     - 25,396
     - 30,785
     - 32,295
     - 36,254
     - 28,000

A bin costs 319 logic cells (339 with buffers). Logic cells come nearest 30,000
at NBINS 36 (30,044), and all cells at NBINS 32 (30,785) or 28 (29,173). NBINS
is set on logic cells, because the mapper's buffers follow the synthesis script
and the period, not the function, and the flow counts cells and area without
them.

Run times
---------

On 4 threads: synthesis 6 s, floorplan, power grid and scan swap under 1 s
each, placement with the stitch and the route estimate 7 s, timing of the
three modes 3 s, the target check under 1 s.

Target check
------------

You run the target check with ``make core-check-floorplan``. It runs
``scripts/check_floorplan.tcl`` on the placed database and fails on a missing
file or setting. It holds the flow to
8 chains, 56% and the signal layers Metal1 to TopMetal1, and checks the
placed core: utilisation between 56% and 62%, a square core, each SRAM's
place and orientation, no row or cell within the halo, every signal pin on
its side, no core wire on TopMetal2, every flip-flop a scan flip-flop, each
chain from its input to its output through the mux, no chain leaving a domain
at a synchroniser's first stage, a lockup latch at each change of domain, and
chains balanced within 2%. Run on the previous stitch it failed on the two
first stages that drove lockup latches, and run on the unstitched database it
failed on every chain.

Back end
--------

The back-end stages in ``flow/core/backend.mk`` take the placed core to a
routed, filled database, its GDS and the views the chip reads. You build them
with::

    make core-backend

They run on 8 threads and repair every mode (``func``, ``shift``,
``capture``) at the slow and the fast corner together, so that test-mode hold
at the link ports and the reset removal are mended in the same pass as the
functional paths.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Stage
     - Script
     - What it does
   * - Clock tree
     - ``flow/core/cts.tcl``
     - builds a tree for every clock with leaves of 8 sinks at most and
       0.15 ns of skew, gives each SRAM channel a branch that clocks its
       SRAMs 0.6 ns ahead of their channel registers (Clock tree), reads the
       constraints again with the tree built, and repairs setup and hold
   * - Routing
     - ``flow/core/route.tcl``
     - global routing with the capacity adjustments (Metal2 0.65, Metal3 0.5,
       above 0.15), antenna repair, detailed routing only once setup is
       within 0.05 ns of met, then extraction and timing of every scene
   * - Finish
     - ``flow/core/finish.tcl``
     - plain fill cells (the kit's decap cells break rule M1.b), final
       database and DEF
   * - GDS
     - ``flow/core/gds.py``
     - streams the DEF with the kit's cell and SRAM layouts
   * - Views
     - ``flow/core/views.tcl``
     - abstract LEF and one Liberty view a corner, each written in a session
       of its own from the constraints without driving cells

.. image:: images/core_final.png
   :width: 600

Clock tree
~~~~~~~~~~

Tree
  - Every clock has one tree. Leaves have 8 sinks at most
    (``CTS_CLUSTER_SIZE``, the kit's fanout limit), and the skew bound is 0.15
    ns (``CTS_MAX_SKEW``).

Clock edges
  - With ``CTS_CLOCK_SLEW`` set, the stage measures every clock net at the
    slow corner on the placement estimate once the trees are built. Where a
    net is over that slew, it upsizes the driving buffer, moves the farther
    half of the loads of an ``sg13g2_buf_16`` to a copy of it, or puts a
    ``CTS_CLOCK_SLEW_BUFFER`` behind a test-mode mux or gate. It measures
    again until no net is over, six passes at most.
  - The setting is empty by default, which leaves the trees as built.
    Revision B's compact core sets 0.135 ns, because the estimate read up to
    17% under sign-off's extraction. A lower aim of 0.12 ns put a buffer
    behind 11 gates and moved an SRAM clock out of its window in the route
    stage.
  - You read the slew at every pin of the clock network on sign-off's SPEF
    with ``make checks-clock-slew`` (``make compact-clock-slew`` for the
    compact die, ``scripts/clock_slew.tcl``), one session a corner and
    mode. It fails where a pin is over 0.150 ns (``CLOCK_SLEW_TARGET``) or
    where a clock net has no parasitics. ``CLOCK_SLEW_LEVEL=chip`` reads the
    chip with both levels' parasitics, and lists the ports, the pads' board
    pins and each input pad's net without judging them. Inside ``make
    signoff`` a check on estimated wires fails.
  - The compact core drives ``out_clk`` with ``OUTPUT_CLOCK_BUFFER``
    (``sg13g2_buf_16``), which the tree stage swaps in once the tree is
    built, because the chip's wire to the pad slowed a ``buf_4``'s edge to
    0.195 ns. The setting is empty for the mission core.

SRAM clock advance
  - Each SRAM clock pin runs 0.6 ns ahead of the mean arrival of the
    registers that launch its inputs (``SRAM_CLOCK_ADVANCE``), within
    0.1 ns (``SRAM_CLOCK_TOLERANCE``), at the slow corner (specification,
    Physical plan, Read-path budgets).
  - The clock tree stage stops when an SRAM clock lies outside 0.1 ns of
    its aim on global routes, once the new buffers are legal and again
    after repair.
  - The route stage stops when an SRAM clock lies outside the window on
    its extracted routes, and takes back ``route.odb`` and ``route.def``.

Channels
  - SRAM pins on parallel edges whose outside points lie within 90 um
    across (``SRAM_CLOCK_CHANNEL``) share one channel: B0 to B3, B4 to B7,
    and the slice-buffer pair.
  - Each SRAM leaves its leaf net for a buffer of its own beside its pin. The
    leaf buffers that this empties are removed.

Buffer places
  - The pin's edge is the edge of the macro's placed outline nearest the pin's
    centre, read from the database. This holds for R0 and MX macros alike.
  - The SRAM buffer stands beyond the 10 um halo, facing the pin.
  - Branch buffers that would fall on a macro move to the nearest side of
    its halo.
  - The stage stops when a new buffer lies on a macro, where the stage
    puts it and once legal.

Feeds
  - A channel's feed is a chain of ``sg13g2_buf_16`` from beside a tree net's
    driver to the channel's centre, one every 400 um
    (``SRAM_CLOCK_REPEATER_SPACING``). The tree net then takes one short load.
  - Tried: every tree net above all of the channel's SRAMs with room under
    the fanout limit, each with two fewer to two more repeaters.
  - Kept: the feed nearest the aim among those that hold every SRAM of the
    channel within 0.1 ns of the aim. Among feeds within 10 ps of that one, the
    one with the fewest buffers is kept.
  - Each SRAM buffer then takes the size, ``sg13g2_buf_2`` to
    ``sg13g2_buf_16``, that brings its SRAM nearest the aim.

Measure and aim
  - SRAM clocks are measured on global routes. The route stage routes afresh.
  - Global routes read the advance 0.00 to 0.12 ns below the extracted routes,
    by channel and feed, and the placement estimate read it up to 0.13 ns above
    (SRAM clock runs, Aim and Routed check). The stage aims at 0.52 ns
    (``SRAM_CLOCK_AIM``).
  - The measure is shared by both stages (``flow/core/sram_clock.tcl``).

Routed report
  - You read each SRAM's advance on sign-off's netlist and extraction with
    ``make checks-clock-tree`` (``scripts/clock_tree.tcl``). It judges the
    advance against the window at the slow corner and lists the delay
    cells, with those that hold SRAM inputs
    (``delay_cells_MODE_CORNER.txt`` beside its table).
    It fails when an SRAM lies outside the window at slow, on sign-off's
    slow SPEF, and gives the advance over the earliest and the latest
    launching register beside the mean (SRAM clock advance: check and
    stops).

The figures before and after stand in SRAM clock runs. Each stage's stop
ends its session with exit 1 and make with 2 (SRAM clock advance: check and
stops).

Metal fill in timing
  - The core's timing views and hand-off SPEF extract ``final.odb`` with the
    router, which reads the metal fill. The chip is timed on those views.
    The core's sign-off and the flat checks read sign-off's SPEF, whose
    extraction leaves the fill out.
  - ``make checks-fill-timing`` (``scripts/fill_timing.tcl``) times
    ``FILL_TIMING_DB`` (default ``build/core/final.odb``) with the router's
    extraction with its fill and again without it, slow for setup and
    recovery, fast for hold and removal, 5% derate, over each path group's
    endpoints within ``FILL_TIMING_WINDOW`` (0.2 ns) of its worst. It fails
    on negative slack with the fill and on a database without fill (Metal
    fill in the core's timing).

TopMetal1 and Activ fill
  - Both are off for the mission's core, whose base layers are frozen. For
    a new layout you turn them on with ``CORE_FILL_TOPMETAL1=1`` and
    ``CORE_FILL_ACTIV=1`` (``flow/core/fill.mk``), which rerun the finish
    and GDS stages only.
  - The finish stage draws TopMetal1 squares of 5 to 10 um from
    ``flow/core/fill_topmetal1.json``, 3.1 um apart and from the outline
    and 6 um from TopMetal1 routes, straps and pins. TopMetal2 stays
    empty.
  - The GDS stage (``flow/core/stream_fill.py``) streams a copy of the DEF
    without the TopMetal1 fill through ``flow/core/gds.py``, adds that
    fill, and draws Activ squares of 5 um, 1 um apart and 1.1 um clear of
    every cell, SRAM and fill cell, with the chip's device fill code
    (``flow/device_fill.py``).
  - Their figures on the release 1.2 core stand in TopMetal1 and Activ fill
    in the core.

The figures of each back-end run stand in the run table and in Core back-end
runs. The routed core's whole sign-off report is kept as
``runs/signoff_core.txt``.

Hand-off views
--------------

Chip integration, packaging and the board team take each level's views from
``build/handoff``. You write them, with their manifest and check, with::

    make handoff

Each level has a folder of its own, ``build/handoff/gunnlod_core`` and
``build/handoff/gunnlod``. A file is named after its level, with the corner
or the mode where there is one (``gunnlod_core_slow.spef``,
``gunnlod_func.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - Core ``gunnlod_core``
     - Chip ``gunnlod``
   * - GDS
     - final GDS of the back end
     - sealed and filled GDS
   * - LEF
     - the back end's abstract, every layer in use blocked
     - die abstract of 2480 x 2480 um, 43 ports on 55 bond pad shapes
       (signals on TopMetal1, supplies on TopMetal2)
   * - Liberty
     - slow, typ and fast views of the back end
     - none
   * - Netlist
     - ``.v`` without and ``.pg.v`` with power pins, fill cells left out
     - the same, I/O fill and corner cells left out, supply pads kept
   * - SPEF
     - slow, typ and fast
     - slow, typ and fast
   * - SDC
     - func, shift and capture
     - func, shift and capture

The core's GDS, abstract and Liberty are copies of the back end's views, and
make builds them by the back end's own rules. The rest is written from the
final databases, ``build/core/final.odb`` and ``build/chip/final.odb``, by the
scripts in ``flow/handoff``, one session a step.

- The SPEF files come from the flow's own extraction with ``RCX_RULES``, one
  session a corner, with the coupling capacitances kept. The kit's rules hold
  one process corner. The three files of a level therefore carry the same
  nominal wires. Sign-off extracts its corners itself.
- The SDC files are the level's constraints as the timer holds them once
  ``SIGNOFF_MODE`` selects the mode, with clocks propagated as behind the tree.
  The core's are the sign-off form, with ``sg13g2_buf_2`` driving its inputs.
  Its Liberty views are written from the form without driving cells.
- In the chip's netlist without power pins, the bond pads of the supply pads
  are tied to constants (``1'b1``, ``1'b0``), since the layout tool writes
  supply nets so.

Every step has a stamp under ``build/handoff_a/stamp`` and runs again only
when its database, script, rules or settings change in content. When you
rebuild the layouts, ``make handoff`` rebuilds the views from them by the
same rules, after the stages that make the databases.

Manifest
~~~~~~~~

``build/handoff/manifest.json`` lists every view with its size and sha256, the
files it was made from (the database, with the constraints or the extraction
rules where they count, each with its size, sha256 and date), and the stamp
and log of the stage that made it. It also gives the commit, a flag for a tree
with uncommitted changes and the changed files. For the chip it records
which core views each step used: the core GDS and abstract that the layout
merge read (from the chip's GDS stamp), the abstract and Liberty views that
the routing read (from the chip's route stamp, matched by file name), and
the files that each level's sign-off judged (from the inputs of its
``report.json``). It is written on every call.

Check
~~~~~

``make handoff-check`` runs at the end of ``make handoff``. It tells you
only that the set is complete and readable, and is no sign-off check. It
fails on any of these:

- a view that is missing or empty, a file in a folder that is no view, or a
  view whose size or sha256 differs from the manifest
- a GDS whose top cell is not its level, or whose size differs from its
  abstract's
- a chip GDS whose core cell differs from the core GDS handed off (a hash of
  the core cell's own shapes and placed instances), or a chip merged with
  another core GDS or abstract than the ones handed off
- a chip routed on another core abstract than the one handed off, or on
  another core Liberty unless the chip's sign-off judged it with the one
  handed off (the check then names both files)
- a GDS, core abstract or core Liberty handed off that the level's sign-off
  report does not list among its inputs
- an SDC whose case analysis does not select its mode
- a timer session that cannot read a view. For each level and corner the
  session reads the LEF and Liberty that the level sits on, both netlists,
  the level's own abstract and Liberty (each must carry the netlist's ports
  exactly), the SPEF (every driver with a load must be annotated) and the SDC
  of every mode (each must define a clock). The chip's session reads the core
  by its hand-off abstract and Liberty.

At commit dfa7281 the 23 views of both levels were written and checked in
22 s on 4 threads, and a second call with nothing changed took 13 s. The
failures on spoiled copies of the views, and a run that failed on a chip GDS
one run older than its database, stand in Hand-off check runs.

ECO stage (release 1.2)
-----------------------

Release 1.2 adds configuration bit 55, ``pileup_veto``, to the taped-out
release 1.1 as a metal-only change on release 1.1's routed core
(``eco/README.rst`` gives the function and the plan, and Interface, Control
ring, Configuration word gives the bit). ``flow/eco/eco.tcl`` is the stage. It
connects spare cells that release 1.1's placement stage put down and reroutes
the nets that it touches, while every other wire and release 1.1's metal fill
are held. You build it with::

    make eco-core

- Release 1.1's RTL, flow scripts and sign-off configurations are not
  edited. Make builds release 1.1 by its own rules and runs the stage on its
  ``build/core/final.odb``.
- No cell is added, removed, moved or resized, fill cells included. Only
  metal and via layers change, the metal fill among them.
- The stage runs on ``BACKEND_THREADS`` (8) threads.
- A stamp under ``build/eco/core/stamp`` holds the hashes of release 1.1's
  ``final.odb``, the stage, the fill rules, both constraint files, the
  back-end scripts, the kit views and every setting, the ``ECO_*`` settings
  included. The stage reruns only when one of them changes.

Figures in this section come from ``make eco-core`` of 2026-12-24, 17:21 UTC,
at commit c2c406f, on release 1.1's ``final.odb`` (sha256 ``022aef6d...``,
that of the clean ``make signoff`` of commit e8dd32f):
``reports/eco_changes.txt``, ``reports/eco_stitch.log``,
``reports/eco_paths.rpt`` and ``logs/eco.log`` under ``build/eco/core``.
The routing, fill and stage timing figures come from ``make eco-core`` of
2026-12-25 at commit fd18f48, on the same ``final.odb``.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Input
     - Use
   * - ``build/core/final.odb``
     - Release 1.1's routed, filled core; rebuilt by make from the frozen
       scripts
   * - ``constraints/gunnlod_core.sdc``
     - Release 1.1's constraints, every mode
   * - ``constraints/gunnlod_core_eco.sdc``
     - The ECO's additions (``ECO_SDC_FILE``), read once the new nets exist
   * - ``flow/core/fill.json``
     - Fill rules of the redraw (``CORE_FILL_RULES``)
   * - ``RCX_RULES``
     - Extraction rules of the stage's timing
   * - ``eco/patches``
     - Not read by the stage: the patched RTL is the reference of the
       equivalence check and the bench (Equivalence, below)

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Output (``build/eco/core``)
     - Content
   * - ``final.odb``, ``final.def``, ``final.v``
     - The ECO'd core; taken back when a timing stop fails
   * - ``eco_failed.odb``
     - Written instead when a route stop fails
   * - ``reports/eco_changes.txt``
     - The nets found, every pin moved (``INST/PIN: old -> new``),
       repeaters, scan places, chain lengths, spares used, nets touched, fill
       and route figures
   * - ``reports/eco_stitch.log``
     - Chain trace in the scan stitch's form, with each used spare named in
       its chain
   * - ``reports/eco_paths.rpt``
     - Worst setup and hold paths through every new net, and into ``D``,
       ``SCD`` and ``RESET_B`` of the used flip-flops
   * - ``reports/eco_drc.rpt``, ``eco_antenna.rpt``, ``eco_electrical.rpt``
     - Router markers on the touched nets, antenna violations, slew,
       capacitance and fanout violators
   * - ``patched.def``, ``touched.txt``
     - The edited core with the touched nets' wires taken up, and their
       names, as the scratch route reads them
   * - ``held_routed.def``, ``route_held.log``,
       ``reports/eco_drc_scratch.rpt``
     - The scratch route's DEF, log and full marker report
   * - ``reports/eco_congestion.rpt``
     - Congestion report of the incremental global route
   * - ``logs/eco.log``
     - The session's log; ``eco:`` lines are the stage's own

Settings
~~~~~~~~

The settings live in ``eco/eco.mk``, each exported to the stage. A setting
enters the stamp only when it is written there as ``export ECO_NAME :=``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Setting
     - Value
     - Use
   * - ``ECO_SPARE_FLOP``
     - ``sg13g2_sdfrbpq_1``
     - Cell of the new flip-flops, the spare flip-flop of every cluster
   * - ``ECO_MAX_FANOUT``
     - 8
     - The kit's fanout limit: a reset or scan enable net that is joined has
       fewer loads; a touched net over it stops the stage
   * - ``ECO_REPEATER``
     - ``sg13g2_buf_2``
     - Cell of the repeaters, the spare buffer of every cluster
   * - ``ECO_REPEATER_REACH``
     - 600 um
     - A new branch whose load lies farther (Manhattan, lower-left
       corners) from its driver gets a repeater
   * - ``ECO_MIN_SLACK``
     - 0.0 ns
     - Least setup and hold slack in every scene
   * - ``ECO_SDC_FILE``
     - ``constraints/gunnlod_core_eco.sdc``
     - The ECO's constraints
   * - ``ECO_DIR``
     - ``build/eco/core``
     - Output folder; set by the rule, not in the settings list
   * - ``ECO_LAYOUT``
     - the layout tool's command
     - Runs the scratch route (``flow/eco/route_held.tcl``); the tool is
       named in ``tools/``
   * - ``ECO_FAULT``
     - unset
     - Bad input for the stage's own test: ``short`` or ``open`` (Stops)

Steps
~~~~~

Open and find
  - Opens release 1.1's ``final.odb`` with every scene: ``func``,
    ``shift`` and ``capture`` at the slow and fast corners.
  - Finds the logic by name query: ``u_ring/shift_register[55]``,
    ``u_ring/shadow[54]``, ``u_ring/configuration[0]``,
    ``u_coinc/window_veto[7]``, ``u_coinc/window_hit[7][0]``. Registers keep
    their RTL names through synthesis and layout. A pattern that matches
    other than one instance stops the stage.
  - Finds ``load_accept`` and ``load_event`` as the ``GATE`` nets of the
    first clock gates above ``u_ring/shadow[54]`` and
    ``u_ring/configuration[0]``, through the tree's buffers. Run:
    ``u_ring/_0025_`` and ``u_ring/_0018_``.
  - Finds each register's clock root, through clock gates and buffers to a
    port or a test-mode clock mux. Run: the shadow bit on
    ``u_clkrst/u_tm_ring/u_cell`` (``ring_clk``), the configuration bit on
    ``core_clk``.

Spares
  - A spare is free while every signal input is on a tie net of its own
    cluster and its output drives nothing.
  - Each new cell takes the nearest free spare of its type (Manhattan distance
    between lower-left corners) to the logic that it joins. A flip-flop takes
    only a spare on the same clock root. No free spare stops the stage.

Connections
  - ``eco_shadow_pileup``: shadow bit, ``D = load_accept ? sr[55] : Q``.
  - ``eco_pileup_veto``: configuration bit, ``D = load_event ? shadow : Q``.
  - Each used pin leaves its tie net. The stage clears ``dont_touch`` on the
    spare, the old net and the new net for the one edit and sets each back
    after it.
  - Reset: each used flip-flop's ``RESET_B`` joins the reset net of the
    nearest register of its domain (``u_ring/shadow[*]``, ``u_coinc/*``)
    with fewer than ``ECO_MAX_FANOUT`` loads. Run: ``net5029`` (ring),
    ``net6627`` (core).

Repeaters
  - A branch longer than ``ECO_REPEATER_REACH`` takes the free ``ECO_REPEATER``
    nearest its driver. The buffer drives the far load alone. The driver's net
    keeps its release 1.1 loads and the buffer's input.
  - Run: ``spare_ring_0_buf_2_0`` on ``load_event`` to the configuration
    mux, 1,437.60 um from its driver. ``spare_coinc_1_buf_2_0`` on
    ``eco_shadow_pileup`` to the configuration mux, 1,413.90 um from the
    shadow bit.

Veto gates
  - ``eco_leaving_veto = window_veto[7] | (pileup_veto & window_hit[7][0])``
    (spare AND and OR) takes the place of ``window_veto[7]`` for every
    functional reader but two: the register's own next-state gate (the
    driver of its ``D``), which holds the raw bit while the window stands,
    and its scan load.
  - An inverter on ``window_veto[7]`` that feeds that gate stays on the raw
    bit, and its other loads take ``eco_leaving_veto_n`` from a spare NOR2.
    Without this a pile-up veto was held while a hit waits (Design review,
    R6-01).
  - Run: 2 loads to ``eco_leaving_veto`` (``u_coinc/_08396_/C``,
    ``u_coinc/_05618_/B``). ``u_coinc/_05358_`` stays on the raw bit, and its 2
    other loads go to ``eco_leaving_veto_n`` (``u_coinc/_05360_/A1``,
    ``u_coinc/_05359_/A1``).

Scan
  - Each used flip-flop goes right after the nearest chain register of its
    clock root: a scan register, not a spare, whose ``Q`` feeds the ``SCD``
    of one register on the same root and whose scan enable net has fewer
    than ``ECO_MAX_FANOUT`` loads. Its ``SCE`` joins that register's scan
    enable net.
  - Run: the shadow bit between ``u_ring/shift_register[31]`` and
    ``u_ring/shift_register[47]`` (chain 3), and the configuration bit between
    ``u_coinc/window_hit[4][42]`` and ``u_coinc/window_hit[5][42]`` (chain 0).
  - The stage traces every chain from its scan input port through scan
    inputs, lockup latches, and the buffers, inverters and delay cells
    that timing repair put on scan paths, to its scan-out mux. It writes the
    lines in the scan stitch's form to ``eco_stitch.log``, which the scan
    flush reads for the new lengths. A chain with other than one next scan
    pin stops the stage.
  - Run: chains 0 and 3 882 flip-flops, the others 880 to 881 as in
    release 1.1.

Constraints
  - Every mode reads ``ECO_SDC_FILE`` once the new nets exist.

Global route
  - The incremental global route starts before the first edit and ends after
    the touched nets' wires are taken up. Moved pins therefore take their
    routes in the same round.
  - Run: 29 nets touched (9 new, 20 of release 1.1's, tie nets among them).

Detailed route in a scratch session
  - The router routes the clock nets anew and moves neighbours whenever
    this database is loaded, and ``dont_touch`` or ``FIXED`` wires do not
    stop it. The stage therefore writes ``patched.def`` and routes the
    touched nets in a second session of the layout tool
    (``flow/eco/route_held.tcl``), which reads that DEF and turns every
    other net into special wires that the router leaves in place.
  - Special wires are held only to the LEF's spacing. Each held shape of a net
    with a non-default rule, except on Metal1, is drawn again larger by the
    rule's spacing less the LEF's. New wires then keep the rule's spacing.
  - Each fill square is held as an obstruction, larger by the fill rules'
    distance to other metal (0.42 um) less the layer's spacing. New wires then
    keep that distance, and the fill can stay. The router's markers between
    held shapes and fill alone come from these larger shapes and are left out
    of ``eco_drc.rpt``.
  - Antennas are cured with metal alone, because diodes would not reach the
    database. A change in the instance count stops the scratch route.
  - The touched nets' wiring is read from ``held_routed.def`` into the
    database. Each touched net's DEF entry must then equal the scratch
    route's, or the stage stops.

Held wires and fill
  - After the route stops pass, the stage compares its DEF with release
    1.1's net by net (``eco/net_changes.py``) and stops if a net outside
    the touched list changed. It also stops if a fill square differs from
    release 1.1's.
  - Run (``make eco-core`` at commit fd18f48): 29 nets routed, 0 markers on
    them (792 between held shapes and fill left out), 0 other nets changed,
    307,387 fill squares equal to release 1.1's.

Timing
  - Extraction with ``RCX_RULES``, then every scene's worst setup and hold,
    the paths through the new nets and into the used flip-flops' pins, and
    slew, capacitance and fanout violators.

Results of the run
~~~~~~~~~~~~~~~~~~

.. list-table:: Spares used
   :header-rows: 1
   :widths: 22 30 18 16 14

   * - Role
     - Spare
     - Cell
     - Place (um)
     - Drives
   * - Shadow bit
     - ``spare_ring_0_sdfrbpq_1_0``
     - ``sg13g2_sdfrbpq_1``
     - 506.88, 672.84
     - ``eco_shadow_pileup``
   * - Shadow mux
     - ``spare_ring_0_mux2_1_0``
     - ``sg13g2_mux2_1``
     - 504.48, 665.28
     - ``eco_shadow_pileup_d``
   * - Configuration bit
     - ``spare_coinc_3_sdfrbpq_1_1``
     - ``sg13g2_sdfrbpq_1``
     - 1,398.72, 151.20
     - ``eco_pileup_veto``
   * - Configuration mux
     - ``spare_coinc_3_mux2_1_0``
     - ``sg13g2_mux2_1``
     - 1,395.36, 147.42
     - ``eco_pileup_veto_d``
   * - Veto AND
     - ``spare_coinc_3_and2_1_0``
     - ``sg13g2_and2_1``
     - 1,389.12, 147.42
     - ``eco_pileup_hit``
   * - Veto OR
     - ``spare_coinc_3_or2_1_0``
     - ``sg13g2_or2_1``
     - 1,389.60, 151.20
     - ``eco_leaving_veto``
   * - Veto NOR
     - ``spare_coinc_3_nor2_1_1``
     - ``sg13g2_nor2_1``
     - 1,387.68, 151.20
     - ``eco_leaving_veto_n``
   * - Repeater
     - ``spare_ring_0_buf_2_0``
     - ``sg13g2_buf_2``
     - 501.60, 665.28
     - ``eco_load_event_far``
   * - Repeater
     - ``spare_coinc_1_buf_2_0``
     - ``sg13g2_buf_2``
     - 427.68, 752.22
     - ``eco_shadow_pileup_far``

- 9 of 546 spares used: 2 flip-flops, 7 gates, in 3 clusters
  (``spare_ring_0`` 3, ``spare_coinc_3`` 5, ``spare_coinc_1`` 1).
- The configuration bit (the free ``core_clk`` spare flip-flop nearest
  ``u_coinc/window_veto[7]``), its mux and the veto gates all come from
  ``spare_coinc_3``, near (1,390, 150) um. The shadow bit (the free
  ``ring_clk`` spare flip-flop nearest ``u_ring/shift_register[55]``) and
  its mux come from ``spare_ring_0``, near (505, 670) um.
- The ``load_event`` and shadow branches cross the core between the two
  clusters, each through a repeater. The second repeater comes from
  ``spare_coinc_1``, since the first took ``spare_ring_0``'s buffer.

.. list-table:: Stage figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Nets touched (rerouted by the stage)
     - 29: 9 new, 20 of release 1.1's
   * - Router markers, unrouted touched nets, wiring faults, antenna
       violations
     - 0, 0, 0, 0
   * - Slew, capacitance and fanout violators
     - 0
   * - Other nets changed
     - 0
   * - Fill squares
     - 307,387, equal to release 1.1's
   * - Scan chains
     - 0 and 3: 882 flip-flops; 2, 4, 6, 7: 881; 1, 5: 880

.. list-table:: Timing at the stage (router's extraction)
   :header-rows: 1
   :widths: 28 36 36

   * - Scene
     - ECO stage, setup / hold
     - Release 1.1 route stage, setup / hold
   * - ``func`` slow
     - +1.571 / +0.249 ns
     - +1.564 / +0.209 ns
   * - ``func`` fast
     - +3.593 / +0.093 ns
     - +3.594 / +0.082 ns
   * - ``shift``, ``capture`` slow
     - +17.353 / +0.249 ns
     - +17.367 / +0.209 ns
   * - ``shift``, ``capture`` fast
     - +18.218 / +0.093 ns
     - +18.224 / +0.082 ns

- Release 1.1's column is its route stage's extraction (``route.log`` of the
  clean ``make signoff`` of commit e8dd32f, 2026-12-24), on ``route.odb``
  before fill cells and metal fill. The ECO stage extracts the filled
  ``final.odb``. Sign-off's figures stand in the release record.
- Worst setup through a new net: +2.283 ns (``func`` slow),
  ``u_coinc/window_hit[7][0]`` through the veto gates to
  ``u_sbuf/port_addr[0][2]``.
- Worst hold through a new net: +0.201 ns (``func`` fast), the
  configuration bit's scan output to ``u_coinc/window_hit[5][42]``.
- Crossing from the shadow bit to the configuration bit: 1.503 ns arrival
  against the 8.51 ns bound, +6.681 ns (``func`` slow).
- Into the used flip-flops: worst setup or recovery +3.951 ns (``func``
  slow, the core's reset synchroniser to the configuration bit's
  ``RESET_B``), worst hold +0.154 ns (fast, every mode,
  ``u_ring/shift_register[31]`` to the shadow bit's ``SCD``).
- Sign-off of the ECO'd core, setup and hold: (figure from the release 1.2
  run)

Stops
~~~~~

Each stop ends the session with an ``Error`` line whose message begins
``eco:``.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Stop
     - Cause
     - Database
   * - Query
     - A name pattern that matches other than one instance; the shadow and
       configuration gates on one enable; the configuration and the veto
       stage on different clocks; a clock walk that meets no driver or no
       clock gate; ``window_veto[7]`` with no functional load
     - none written
   * - Spares and slots
     - No free spare of a type (on the clock root, for a flip-flop); no
       chain register or reset net with room; a net name that exists
     - none written
   * - Scan trace
     - A chain with other than one next scan pin, or one that does not end
     - none written
   * - Loads
     - A touched net over ``ECO_MAX_FANOUT`` loads (``window_veto[7]``,
       ``scan_en*`` and supply nets aside)
     - none written
   * - Route
     - A router DRC marker, a touched net with two pins or more left
       unrouted, a ``check_wiring`` fault (open, dead end, ring), an antenna
       violation
     - ``eco_failed.odb``
   * - Timing
     - Setup or hold under ``ECO_MIN_SLACK`` in any scene; any slew,
       capacitance or fanout violator
     - ``final.*`` taken back

Bad input:

- ``ECO_FAULT=short`` puts a supply shape on Metal1 over the configuration
  bit's ``Q`` before the detailed route, a short that the router cannot
  mend. ``ECO_FAULT=open`` takes back the wire of ``eco_pileup_veto``
  after the route.
- ``make eco-stage-faults`` runs the stage four times on release 1.1's
  database, each in its own folder under ``build/eco/faults``, and passes
  only when each stops with its own message: ``spare``
  (``ECO_SPARE_FLOP=sg13g2_dfrbpq_1``, no free spare), ``short`` (DRC
  markers), ``open`` (``unrouted eco_pileup_veto``) and ``slack``
  (``ECO_MIN_SLACK=2.0``, slack under 2.0 ns).
- Result: ``make eco-stage-faults``, 2026-12-24 at 2058778's stage: every
  stop seen: ``spare`` "no free sg13g2_dfrbpq_1 on u_clkrst/u_tm_ring/u_cell
  left", ``short`` "7 DRC markers", ``open`` "unrouted eco_pileup_veto, 1
  wiring faults", ``slack`` "slack under 2.0 ns in func_slow max 1.571 ns".
- The query, scan trace, loads, wiring, antenna and electrical stops have
  no bad-input hook.
- To try settings without touching ``build/eco/core``, you run
  ``make eco-stage-trial``, which runs the stage in ``build/eco/trial`` with
  settings from the command line.

Constraints
~~~~~~~~~~~

``constraints/gunnlod_core_eco.sdc`` is read after the core's constraints in
every mode, by the stage, by the ECO's sign-off and by ``make eco-checks``.

- In ``func``, the register that drives ``eco_shadow_pileup`` to
  ``core_clk``: ``set_max_delay -ignore_clock_latency`` 8.51 ns, one core
  period, and ``set_false_path -hold``, the bound of the other shadow bits.
- Shift and capture run every domain on ``core_clk``: no crossing, no
  addition.
- On a netlist without ``eco_shadow_pileup`` (release 1.1's) it constrains
  nothing.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core ``gunnlod_core-eco``
     - Chip ``gunnlod-eco``
   * - Configuration
     - ``signoff/gunnlod_core_eco.toml``
     - ``signoff/gunnlod_eco.toml``
   * - Locked limits
     - ``gunnlod_core.limits.toml``; name ``gunnlod_core-$variant``,
       variant ``eco``
     - ``gunnlod.limits.toml``; name ``gunnlod-eco``
   * - Design
     - ``designs/gunnlod_core_eco.json``, the patched sources in
       ``build/eco/src``
     - ``designs/gunnlod_eco.json``
   * - Layout
     - ``build/eco/core``; equivalence reference
       ``build/eco/synth/gunnlod_core.v``
     - ``build/eco/chip`` with the core's views from
       ``build/eco/core/views``; netlist release 1.1's
   * - Constraints
     - Core's and ECO's, every mode
     - The chip's, unchanged
   * - Crossing
     - ``spare_ring_0_sdfrbpq_1_0``, scheme ``qualified``, beside
       ``u_ring/shadow*``
     - unchanged
   * - ``[frozen]`` start
     - ``build/core/final.def``
     - ``build/chip/final.def``
   * - ``[frozen]`` keep
     - ports, pins, pin order, outline, placement, base layers, clock tree
     - ports, netlist, pins, pin order, outline, placement, base layers,
       clock tree
   * - ``[frozen]`` layers
     - none listed: the ECO redraws Metal1 to TopMetal1 and their vias
     - Metal1 to TopMetal2 and their vias, unchanged
   * - Goals
     - cells added, removed, moved, resized 0; ``nets_rerouted`` at most
       29; power at most 28.201 mW; IR drop at most 0.0702%
     - power at most 62.438 mW; IR drop at most 0.593% (the cell and net
       counts come from ``[frozen]``, which sign-off cannot run on a
       database equal to its start)
   * - Verdict
     - SIGNOFF PASS, 31 passed (``nets_rerouted`` 29, commit 7c78b78)
     - SIGNOFF OPEN, 31 passed; open: frozen (pending row), commit 0431dcb

- Power and IR drop goals are release 1.1's figures plus 1%: 27.922 mW and
  0.0695% at the core, 61.820 mW and 0.587% at the chip.
- The core's ``nets_rerouted`` goal is the plan's 29 touched nets. Sign-off
  counts 29, since the stage holds every other wire and the fill, which
  sign-off's comparison counts as one more net when it changes.
- At the chip, sign-off refuses ``[frozen]`` because its start is the final
  layout itself. The chip's database is release 1.1's byte for byte, and a
  compare of a layout with itself would judge nothing. The refusal is therefore
  meant. The pending row records it as a miss. ``cmp`` of the two chip DEFs and
  databases in ``make eco-chip-gds`` and ``make eco-base-layers`` stand in.
- ``signoff/gunnlod_core_eco_density.toml`` (``gunnlod_core-eco_density``)
  runs the kit's density rules on the ECO'd core with its own fill, as the
  release's density variant does (``make signoff-eco-core-density``).

Equivalence
~~~~~~~~~~~

- ``make eco-equivalence``: the ECO'd core's netlist, written from
  ``build/eco/core/final.odb``, against the patched RTL, with the patched
  RTL's synthesis (``make eco-synth``, release 1.1's script and settings) as
  hints. Only exit 0 of the equivalence tool passes.
- ``make eco-equivalence-release``: the ECO'd core with ``pileup_veto`` held at
  0 against release 1.1's routed core. ``eco/hold_net.py`` moves the
  configuration bit's ``Q`` to ``eco_pileup_veto_held`` and ties
  ``eco_pileup_veto`` to 0. It stops unless it finds one driver pin. The job
  file (``tools/equivalence/eco_release_job.yaml``) frees the registers, holds
  ``rst_n`` low 4 cycles, ``scan_en`` and ``test_mode`` at 0, with five
  asynchronous clocks and a 1,800 s budget.
- Sign-off's ``equiv`` and ``rtl`` judge the ECO'd core against the patched
  RTL.
- Results (release 1.2 run): the ECO core against the patched RTL is EQUIVALENT
  (exit 0, 9 s), and with ``pileup_veto`` held at 0 against release 1.1's core
  it is EQUIVALENT (exit 0, 2 s). Sign-off ``equiv`` and ``rtl`` pass.
- Both proofs hold ``scan_en`` and ``test_mode`` at 0. Neither covers
  shift, capture or the test-mode clocks. They compare 2,426 and 38,099
  points (record Release 1.2 equivalence).

Patched sources and bench
~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/src.mk`` holds the rules. The Makefile includes it, and you can also
run it alone with ``make -f eco/src.mk TARGET``.

- ``eco-src``: ``eco/make_src.sh`` copies the committed sources to
  ``build/eco/src``, applies every ``eco/patches/*.patch`` in name order
  (``10_rtl_pileup_veto.patch``, ``20_bench_pileup_veto.patch``) and stops
  on one that fails. A stamp of the inputs skips an unchanged copy.
- ``eco-bench``: every run of the copy's ``design.json`` with the scatter
  assertion, at ``ECO_BENCH_LEVEL`` (default ``rtl``, or ``core-synth``,
  ``core-final``, ``chip-synth``, ``chip-final``), on
  ``ECO_BENCH_THREADS`` (3) threads. The netlists are set by
  ``ECO_CORE_SYNTH``, ``ECO_CORE_FINAL``, ``ECO_CHIP_SYNTH`` and
  ``ECO_CHIP_FINAL``.
- ``eco-bench-fault``: the ``pileup`` run on release 1.1's routed core
  netlist (``RELEASE_CORE_FINAL``) must fail, and its log must hold the
  ``vetoed_cnt`` read-back error.
- ``make eco-synth`` synthesises the patched RTL by release 1.1's script and
  settings into ``build/eco/synth``: the reference of the equivalence check
  and of sign-off's ``equiv``.
- Record: Release 1.2 bench, the pileup run.

The chip on the ECO'd core
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1's chip database (``build/chip/final.def``, ``final.odb``) is
  kept whole: make copies it to ``build/eco/chip``.
- The layout merge, seal ring and fill are redone with the ECO'd core's GDS
  and abstract by release 1.1's scripts (``flow/chip/gds.py``, the kit's
  seal ring script, ``flow/chip/fill.py``): ``make eco-chip-gds``.
- The core's abstract is byte for byte release 1.1's (Integration, Release
  1.2). The chip's routes to the core's pins therefore stand. The chip stays
  routed on release 1.1's core views (``build/core/views``) and is timed and
  signed off on the ECO'd core's Liberty. Its hand-off check states both.

Flat chip DRC
~~~~~~~~~~~~~

- ``make signoff-chip-flat`` (``flow/flat.mk``) runs the chip's DRC in the
  variant ``gunnlod-flat`` (``signoff/gunnlod_flat.toml``, which includes
  the chip's configuration) with ``--only drc``.
- The run reads a copy of the core's views whose GDS carries its own
  library date (``scripts/flat_core_gds.py``), so that no passed run of the
  core covers it and the chip's DRC checks the core's shapes inside the
  chip. It stops if the run's DRC notes still name ``gunnlod_core`` a black
  box (``scripts/flat_drc_core.py``).
- You select the chip, its core views and the run's folder with
  ``FLAT_CHIP``, ``FLAT_VIEWS`` and ``FLAT_DIR``.
- ``make signoff`` starts one run for each chip in the background
  (``flat-start-release``, ``flat-start-eco``), each with its log and exit
  status in ``build/chip_flat/RUN``. ``flat-wait`` waits up to 4 h for each
  and fails unless every run exits 0.
- Markers and verdict (release 1.2 run): SIGNOFF PARTIAL at both chips, drc
  open on ``metal1_pin_Offgrid`` alone (8,192 markers in the kit's SRAM
  layouts, pending row), and the core checked inside the chip (3,872 s and
  3,877 s).

Base layers
~~~~~~~~~~~

``make eco-base-layers`` compares the ECO's core and chip GDS with the GDS that
was delivered, layer by layer (``scripts/gds_base_compare.py``). A stream
carries its write time. Two streams of one database therefore differ only in
those dates. The rule writes each rebuilt release GDS again with the dates
recorded in ``eco/delivered_gds.sha256`` and stops, before any compare, unless
the copy's sha256 is the delivered one. Both lines of the record are release
1.1's hand-off: the core (``ed7e7370...``) and the chip (``949e33ae...``),
which is the chip that this checkout routes on the core's hand-off views. When
a release delivers a new GDS of a level, you add its line to the record.

Release 1.2 steps of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs ``ECO_SIGNOFF_STEPS`` (``eco/eco.mk``) in the group
``eco`` once release 1.1's core and chip are signed off (Release run).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - What it does
   * - ``eco-equivalence``, ``eco-equivalence-release``
     - Equivalence with the patched RTL, and with release 1.1 at
       ``pileup_veto`` 0
   * - ``eco-bench-netlists``
     - Every run of the patched design (release 1.1's and ``pileup``) on the
       patched RTL, the ECO'd core's netlist, and release 1.1's chip netlist
       around the ECO'd core, with the scatter assertion
   * - ``eco-bench-fault``
     - The ``pileup`` run must fail on release 1.1's routed core at its
       ``vetoed_cnt`` read-back
   * - ``signoff-eco-core``, ``signoff-eco-chip``
     - Sign-off of ``gunnlod_core-eco`` and ``gunnlod-eco``, core first
   * - ``flat-start-eco``
     - Starts the ECO chip's flat DRC in the background
   * - ``eco-base-layers``
     - Compares the base layers of the delivered GDS and the ECO's, core
       and chip (Base layers)
   * - ``eco-checks``, ``eco-fill-timing``
     - Release 1.1's own checks (flat timing, clock tree and SRAM advance,
       supply current density, bus plan, output skew) and the fill timing
       on the ECO's sign-off folders and database, with the ECO's
       constraints
   * - ``eco-check-floorplan``
     - Floorplan and scan targets on the ECO'd core: every used spare
       flip-flop on a chain
   * - ``eco-scan-flush``, ``eco-scan-flush-chip``, ``eco-scan-capture``
     - Scan flush through every chain with the lengths of
       ``eco_stitch.log``, at the core's and the chip's netlists, and
       capture against the patched design
   * - ``eco-xcheck``
     - Four-state reset check on the ECO's netlists with the patched pad
       ring
   * - ``eco-docs``
     - Picture of the ECO'd core and its spare table
   * - ``signoff-eco-core-density``
     - Density variant of the ECO'd core

Verdicts and wall time: ``signoff: every step passed``, exit 0, 10,584 s
(release 1.2 run, ``runs/release_1.2.rst``).

Limits of the stage
~~~~~~~~~~~~~~~~~~~

- No new cell: only the spares placed by release 1.1's placement stage, 14
  a cluster (Spare cells). A change that needs a cell type missing from the
  clusters, or more of a type than lie near its logic, cannot be made.
- A spare flip-flop is clocked only from the clock root of its cluster, and
  no spare is a clock gate. A new register holds its value through a spare
  mux, as the two new bits do.
- No spare delay cell: a hold miss on a new path can be mended only by
  wire or by another spare in the path.
- The nearest free spare may lie far from the logic. Both new branches
  here run 1,414 to 1,438 um and need repeaters.
- The router does not hold untouched routes in the database it loads.
  Release 1.1's database routed again with no edit changes 8 clock nets
  (``clknet_0__0459_`` and seven ``core_clk`` tree nets): run that shows
  it, ``make eco-reroute-noedit`` (``flow/eco/reroute.tcl``,
  ``eco/net_changes.py``), 2026-12-24. Routed in the edit session itself,
  the ECO changed those 8 and moved 3 signal nets beside the new routes.
  The scratch route with held nets is the stage's answer to this.
- Special wires and obstructions are held to the LEF's spacing only. The stage
  therefore widens the held shapes of rule nets and the fill squares itself.
  ``make eco-clock-rule`` measures the result against every non-default rule.
- The stage's timing uses the router's extraction. Sign-off's extraction,
  the SRAM clock advance and the flat timing are judged by the release 1.2
  steps of ``make signoff``, not by the stage.

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage rebuilds the whole ECO from release 1.1's database on every run.
You add a further change to the same chain of files:

- RTL and bench: add a new patch in ``eco/patches``, named to apply after
  the others (``30_...patch``). ``eco/make_src.sh`` applies every patch in
  name order and stops on one that fails. Write the bench's case from the
  specification, and a run that fails on the previous release's netlist
  (as ``eco-bench-fault`` does).
- Plan: give the change's function, spares, nets, scan, reset and the
  timing of its new paths in ``eco/README.rst``, and have the plan reviewed
  before you write the stage.
- Stage: add a new query section in ``flow/eco/eco.tcl`` after the veto
  gates and before the scan section, inside the incremental global route.
  Find the logic by register name (``find_inst``) and by clock gate
  (``gate_enable``), and take spares with ``nearest_spare``. Connect with
  ``join_net`` and ``new_net``, so that every pin moved is reported and its
  nets are touched. Put each new flip-flop on a chain with ``chain_slot``
  and its reset on a domain net with ``reset_net``, and repeat long
  branches with ``repeat_branch``. Add the new cells to the Spares list of
  ``eco_changes.txt``, the new flip-flops to the scan section's list, and
  the new nets to the list that ``eco_paths.rpt`` reports.
- Settings: write a new setting into ``eco/eco.mk`` as
  ``export ECO_NAME :=`` so that it enters the stamp.
- Constraints: write a new crossing or bound in
  ``constraints/gunnlod_core_eco.sdc`` by net name, guarded so that a
  netlist without the net takes nothing. Add no new exception without a
  proof or a bench assertion.
- Sign-off: in ``signoff/gunnlod_core_eco.toml``, add a ``[[crossing]]``
  for each new register that crosses a domain, named as the stage picks it.
  Set the ``nets_rerouted`` goal from the plan's list of touched nets and
  the router's reroutes of untouched nets (Limits of the stage), and the
  power and IR drop goals against the release. Keep ``[frozen]``'s start at
  the taped-out database and its ``keep`` list whole. At the chip
  (``signoff/gunnlod_eco.toml``) only the core's content may change.
- Equivalence: hold the new bit's net at its release value in
  ``eco-equivalence-release`` (``eco/hold_net.py --net``), one call a net.
- Bad input: add a case in ``make eco-stage-faults`` for each new stop.
- Records: keep the spares used, the nets touched and rerouted, the chain
  lengths and the timing of the new paths, each with the run that made
  it.

Release run
-----------

``make signoff`` builds, signs off and hands off every design in one build.
You start it alone in its build folder. It holds ``build/signoff.lock`` for
the whole run, and a second ``make signoff`` or a hand-started ``make
handoff`` in the same build stops at once.

The steps run in groups. A group runs its steps in order, and the groups
run side by side (``SIGNOFF_JOBS``, 4).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Group
     - Starts
     - Steps
   * - ``release-base``
     - at once
     - ``signoff-core``, ``signoff-chip`` (each after its build) and
       ``flat-start-release``
   * - ``release``
     - after ``release-base``
     - ``RELEASE_STEPS``: own checks, scan, bench, generated documents and
       the density variant
   * - ``eco``
     - after ``release-base``
     - ``ECO_SIGNOFF_STEPS``, which start from release 1.1's routed core and
       chip and read their verdicts
   * - ``compact``
     - at once
     - ``COMPACT_SIGNOFF_STEPS`` of ``flow/compact.mk``: revision B's layout,
       sign-off, clock slew, own checks, proofs against release 1.2, bench
       comparison, rated-duty power and density variant, in the compact
       die's build folders
   * - ``final``
     - after every other group
     - ``flat-wait``, then every set of ``HANDOFF_SETS`` with its check

Each step writes its whole output to ``build/signoff_run/GROUP_STEP.log`` and
its lines to the screen behind the group's name. A failed step is listed in
``build/signoff_run/GROUP.failed``. The other steps still run, and ``make
signoff`` fails at the end and names them. A failing hand-off check therefore
fails the run.

Memory
~~~~~~

The machine has 47 GB. Every step runs under ``scripts/mem_budget.py``, which
samples the resident size of the step's processes every 5 s and writes its peak
to ``build/signoff_run/mem.log``. Each sample also reads the machine's memory
in use (``MemTotal`` less ``MemAvailable``), and the step's line gives that
figure at the step's peak and the highest during the step, beside the step's
booking. A heavy step books its peak from a budget of ``MEM_BUDGET_GB`` before
it starts, and waits in turn while the budget is short. Because steps are
served in the order they asked, a flat DRC is not overtaken by later sign-offs.
Light steps (own checks, scan, bench, pictures) book nothing and use the memory
that the budget leaves.

The bookings come from peaks measured with ``scripts/mem_budget.py`` on a
build of commit 80cb778, with several runs going at once, rounded up with
headroom. The release 1.3 run (``make signoff`` at commit 19479e1) measured
every step again:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Step
     - Booked
     - Peak before
     - Peaks in the release 1.3 run
   * - whole core sign-off (``signoff-core``, ``signoff-eco-core``,
       ``signoff-compact-core``)
     - 16 GB
     - 13.7 GB
     - 13.2, 14.0 and 12.6 GB
   * - whole chip sign-off with the chip's layout (``signoff-chip``,
       ``signoff-eco-chip``, ``signoff-compact-chip``)
     - 8 GB
     - 5.3 GB
     - 4.7, 5.0 and 4.7 GB
   * - density variant of a core (``signoff-*-density``)
     - 12 GB
     - 9.8 GB
     - 9.9, 9.9 and 9.1 GB
   * - layout of a core (``compact-flow``, and the ECO's stage under
       ``eco-equivalence``)
     - 6 GB
     - 4.5 GB
     - 5.0 and 3.7 GB
   * - flat chip DRC (``flat-start-*``)
     - 24 GB
     - at least 19.8 GB (a run stopped after 30 minutes)
     - 20.6, 20.2 and 20.3 GB

Light steps peaked at 1.5 GB (``checks-fill-timing``).

Flat DRCs book the most. At most one runs beside a whole sign-off, and two
never run together. Because steps are served strictly in turn, memory can stand
idle. In the release 1.3 run the first flat DRC ran for an hour with 8 to 20 GB
in use while four steps waited behind the second. The run took about four and a
half hours.

You can watch the queue in ``build/signoff_run/mem.pool``, one line a step
with its booking and ``run`` or ``wait``.

Records
~~~~~~~

``make signoff`` writes the commit of its checkout and its uncommitted
changes to ``build/signoff_run/checkout.txt`` as it starts. Untracked files
that ``.gitignore`` does not cover count as changes, because a new
``rtl/gl_*.v`` would enter the build.

After the run, ``make release-records RECORD_LOG=LOG`` writes an excerpt of
each sign-off run, the hand-off manifests and a table of every step into
``runs/``, each naming the recorded commit. The step table gives each step's
memory peak with the machine's memory in use at that peak, and lists every
booked step whose peak went over its booking. Memory log lines written
before the machine's use was logged are shown as not logged. Each excerpt
lists the ten worst setup endpoints and the ten worst hold endpoints of
every mode and corner. A row whose check does not match its path type stops
the excerpt, as does a list of fewer than ten while the path report holds
more paths of that type.

The target stops before any record is touched when ``checkout.txt`` is
missing, when the checkout had uncommitted changes, or when you give
``RECORD_COMMIT`` and it differs from the recorded commit. You must
therefore start the release run from a clean clone.
