Core back-end runs
==================

These runs took the placed core through the clock tree, routing, fill and
GDS, and the last one through a whole sign-off. Each run is a row of
``runs/runs.csv``. Runs named ``core_be`` started from a copy of the placed
core in ``build/core_be``; ``core_1`` is ``make core-route`` in
``build/core``. Flow figures are the worst over every mode at slow and fast;
sign-off figures are its own, at slow, typical and fast.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 12 12 14 12

   * - Run
     - Placement
     - Stage reached
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Edges over capacity
     - Router violations
   * - core_be_1
     - NBINS 32
     - route
     - +1.801
     - -1.460
     - 3
     - 0
   * - core_be_2
     - NBINS 32
     - global route, stopped
     - -7.033
     - -0.062
     - 2
     - not routed
   * - core_be_2_walk
     - NBINS 32
     - route
     - +0.287
     - +0.058
     - 4
     - 0
   * - core_1
     - NBINS 36
     - global route, stopped
     - -6.869
     - +0.100
     - 22
     - not routed
   * - core_be_3
     - NBINS 36
     - final, GDS, sign-off
     - -6.837
     - +0.053
     - 22
     - 0

Every edge over capacity was over the capacity that the layer adjustments
leave (Metal2 0.65, Metal3 0.5, above 0.15), and each one still had free
tracks.

Test-mode hold
--------------

In ``core_be_1`` the stages repaired the functional mode alone. Sign-off's
slack and electrical checks passed every functional item and failed both
test modes::

    fail hold/shift/slow_1p08V_125C: -1.46 ns (at least 0), lk0_d[4] to
      u_lrx0/frame_err_gray[0]$_DFFE_PN0P_/SCD; 22 of 14072 endpoints miss
    fail removal/shift/slow_1p08V_125C: -1.4037 ns (at least 0), rst_n to
      u_clkrst/u_rst_ring/stage1$_DFF_PN0_/RESET_B; 16 of 6725 endpoints miss

In test mode the tester times every data pin and ``rst_n`` against
``core_clk`` at the port with a least delay of -0.02 ns, while the tree
reaches the registers 1.77 ns later at slow. The port paths therefore need
about 1.7 ns of delay at slow, which the functional mode never asks for.
The stages now read the constraints once for each mode (``func``, ``shift``
and ``capture``) and time and repair all six scenes together. Hold then met
in every scene, and the scan chain entries kept +0.007 ns of functional
setup slack, since their delay cells now share the entries' 8.51 ns bound.

Scan entry bound lost behind delay cells
----------------------------------------

With all modes repaired, ``core_be_2`` stopped at the route stage's gate::

    route: global: func_slow    setup  -7.033 ns, hold   0.139 ns
    Error: route.tcl, 58 route: setup -7.033 ns is too far from met to route

The worst path runs from ``lk0_d[1]`` (``lk0_clk``) to the scan input of
``u_coinc/history_time[7][17]`` (``core_clk``) with the two clocks' edges
aligned 5,540 ns after zero. The constraints bound each chain's entry by
walking from the link data ports through cells named ``sg13g2_buf_*`` to the
first ``SCD`` pin. Hold repair for the test modes puts delay cells
(``sg13g2_dlygate4sd3_1``) on these nets, the walk stops there, and the
entries lose their bound when the constraints are read again. Behind the
routed core of ``core_be_3`` every scan input port but ``lk0_d[0]`` drives a
delay cell first, so the walk finds no entry at all and its two exceptions
name nothing.

With a build copy of the constraints whose walk follows every cell that is a
buffer by its function (``get_property $cell is_buffer``, which is true for
the delay cells in the router and in sign-off's timer), the same database
routed with no violation (``core_be_2_walk``):

.. list-table::
   :header-rows: 1

   * - Constraints
     - Global route setup (ns)
     - Extracted setup (ns)
     - Extracted hold (ns)
   * - Committed walk
     - -7.033
     - not routed
     - not routed
   * - Walk through buffers by function
     - +0.181
     - +0.287
     - +0.058

The fix belongs to the core constraints and is not made here. ``core_1`` and
``core_be_3`` show the same fault on the NBINS 36 placement. ``core_be_3``
was routed with the build copy, so that the rest of the sign-off could be
read; its sign-off reads the committed constraints.

First full sign-off
-------------------

``signoff run signoff/gunnlod_core.toml -D core=build/core_be --out
build/core_be/so_full`` on ``core_be_3`` took 21 min 37 s. Every check of
the layout passed: placement, macros, grid, routing (no router violation),
antenna, drc (no marker), lvs, parasitics, electrical, clocks, corners,
power and ir. The failures fall into three classes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Items
   * - Scan entry bound (constraints)
     - ``slack``: setup in func at every corner, worst -6.837 ns at slow,
       ``lk0_d[1]`` to ``u_coinc/history_time[7][16]/SCD``, 2 endpoints.
       ``sdc`` and ``exceptions``: ``set_max_delay`` and ``set_false_path``
       of the scan entries name no pin.
   * - Pending list out of date
     - ``placement``, ``structure``, ``grid``, ``antenna``, ``parasitics``,
       ``electrical``, ``corners``, ``equiv``, ``crossings``, ``macros``,
       ``clocks``, ``constrained``, ``gatesim``, ``routing``, ``rtl``,
       ``power``, ``mutants``, ``ir``, ``lvs``, ``drc``: nothing fails under
       the row that says the core is not routed.
   * - Record
     - ``record``: no row for the core in ``runs/signoff.csv`` yet.

.. list-table:: Sign-off figures of ``core_be_3``
   :header-rows: 1

   * - Figure
     - Value
   * - Hold WNS (shift, fast)
     - +0.053 ns
   * - Hold WNS (func, slow / typical / fast)
     - +0.231 / +0.144 / +0.083 ns
   * - Setup WNS (shift and capture, slow)
     - +17.053 ns
   * - Clock latency, skew, port skew
     - 1.768 ns, 0.269 ns, 0.148 ns
   * - Clock slew at typical
     - 53 ps
   * - Cell and macro area
     - 741,266 and 867,004 um2, 58.2% of the core
   * - Wire length, vias
     - 2,232,405 um, 308,545
   * - Power, IR drop
     - 26.97 mW, 0.056%

Clock tree and SRAM clocks
--------------------------

On the NBINS 36 placement the tree has 1,201 buffers over 7,046 registers
and 10 SRAMs, 9 to 10 levels, 1.776 to 1.888 ns of latency at slow and
112 ps of skew by the tree builder. Each SRAM clock is moved to a buffer on
an earlier net of its branch, 0.59 to 0.81 ns ahead of its channel
registers at the placement estimate, and 0.79 to 0.98 ns ahead after
extraction. The routed core holds 708 hold cells (460 delay cells); the
worst SRAM input hold is +0.208 ns at slow (``A_DIN``) and +0.081 ns at
fast (``A_ADDR``).

Run times
---------

On 8 threads, the clock tree stage took 59 s, the route stage 24 s (5.3 s
of detailed routing), fill 5 s, the GDS 4 s and each view 3 s. Sign-off's
slack and electrical checks took 1 min 2 s.

Not checked
-----------

Sign-off's density rules did not run (``[decks] density`` is not set). The
views under ``build/core_be/views`` come from ``core_be_3``; ``make
core-views`` in ``build/core`` stops at the route gate until the scan entry
walk is mended.

Scan entry bound restored
-------------------------

``core_1`` stopped at the route gate on the same -6.87 ns path as
``core_be_3``. The constraints' search for the scan chain entries followed
only ``sg13g2_buf_*`` cells from the link data pins, and test-mode hold
repair had put ``sg13g2_dlygate4sd3_1`` delay cells behind seven of the eight
entries, so the bound matched no pin::

    fail setup/func/slow_1p08V_125C: -6.837 ns (at least 0), lk0_d[1] to
        u_coinc/history_time[7][16]$_DFFE_PN0P_/SCD
    fail read/func: constraints/gunnlod_core.sdc:251, constraints/gunnlod_core.sdc:252:
        no valid objects specified for -to

The search now follows every cell that the timer reads as a buffer. The
rerun of ``make core-backend`` (``core_2``) took 77 s and gave a clean whole
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - core_be_3
     - core_2
   * - Setup WNS, func slow (ns)
     - -6.837
     - +0.157
   * - Hold WNS, every mode (ns)
     - +0.053
     - +0.053
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Sign-off verdict
     - FAIL (slack, sdc, exceptions)
     - PASS, 29 checks
