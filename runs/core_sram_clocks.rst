SRAM clock runs
===============

Each SRAM clock pin runs 0.6 ns ahead of the mean arrival of the registers
that launch its inputs, within 0.1 ns, at the slow corner (specification,
Physical plan, Read-path budgets). This record gives the advance, the core
skew and the delay cells before and after the channel branches of the clock
tree stage (Core flow, Clock tree).

Runs
----

- Before: release 1.0 (commit 54f5264), its build and its whole core
  sign-off.
- After: ``make core-backend THREADS=4 BACKEND_THREADS=4`` on the release
  placement, then ``signoff run signoff/gunnlod_core.toml --only
  slack,electrical --out build/so_core_timing``, ``--only clocks --out
  build/so_core_clocks`` and ``--only power --out build/so_core_power``.
- Routed advance and delay cells: ``make checks-clock-tree`` on each
  core's sign-off folder, with the release chip's sign-off folder around
  it (the chip's insertion is common to every pin of the core).
- Flow figures: the clock tree and route logs of each run; core arrivals
  on the route stage's own extraction (``RCX_RULES``).
- Run time: ``make core-backend`` took 8 min 7 s on 4 threads with other
  jobs on the machine (run 5); the feed trials, 85 global routes at 1 to
  3 s each, are most of the clock tree stage.

Before
------

- Clock tree stage, as the stage printed it: 0.269 to 0.838 ns; B4 and B5
  left on their leaf branch, the earlier branch full at the fanout limit
  of 8; the stage printed the miss and went on.
- The same database measured afresh: 0.349 to 0.987 ns. The stage took the
  channel arrivals before it moved the SRAM clocks.
- Routed, sign-off netlist and extraction, slow: 0.513 to 1.038 ns; 9 of
  10 SRAMs outside the window (B5 inside at 0.513 ns).
- Sign-off: setup +1.648 ns, hold +0.074 ns, clock skew 0.411 ns, clock
  latency 1.687 ns, power 26.938 mW, clock power 8.475 mW.

Cause
-----

- Each SRAM clock buffer hung on a trunk net of the tree, with the wire
  from that net's driver to the SRAM on the net.
- ``clknet_2_1__f_core_clk`` went from 2 loads to 7, and
  ``clknet_3_1_0_core_clk`` from 2 to 4, each with up to 1,500 um of new
  wire.
- The slower trunk made every register below ``clknet_3_1_0_core_clk``
  late: the driver's delay rose from 0.269 to 0.555 ns (placement estimate,
  slow), and the bank, merge and ring registers reached 1.834 ns (mean,
  route stage extraction) against 1.540 ns under
  ``clknet_3_0__f_core_clk``.
- So the channels moved late after their targets were set, the advances
  grew past the window, and the core skew rose to 0.411 ns.

Method
------

- One branch a channel: B0 to B3, B4 to B7, the slice-buffer pair.
- A buffer beside each SRAM clock pin, outside the macro's outline and
  halo, on the edge read from the placed outline.
- A feed of ``sg13g2_buf_16`` from beside a tree net's driver to the
  channel's centre, a repeater every 400 um; the tree net takes one short
  load.
- Every tree net above the channel with room under the fanout limit is
  tried with two fewer to two more repeaters, measured on global routes;
  the feed nearest the aim that keeps the channel inside the window is
  kept.
- The stage stops when an SRAM clock lies outside the window once legal
  or after repair, and when a new buffer lies on a macro.

After
-----

Feeds of the final run:

============  ==========================  =================  ==================================
channel       tree net                    branch buffers     SRAM buffers
============  ==========================  =================  ==================================
B0 to B3      ``clknet_3_1_0_core_clk``   1                  buf_4, buf_8, buf_4, buf_8
B4 to B7      ``clknet_1_1_0_core_clk``   3                  buf_4, buf_4, buf_4, buf_2
slice pair    ``clknet_4_3_0_core_clk``   2                  buf_2, buf_2
============  ==========================  =================  ==================================

- 16 SRAM clock cells (6 ``sg13g2_buf_16``, 10 SRAM buffers) against 10
  ``sg13g2_buf_4`` before.
- The legaliser moved an SRAM clock cell 8.79 um at most; every one lies
  outside every macro, where the stage puts it and once legal.

Advance by SRAM, ns:

=====  ==========  ============  ==============  ==================
SRAM   before,     after, stage  after, route    after, sign-off
       sign-off    (global       stage           extraction
       extraction  routes)       extraction
=====  ==========  ============  ==============  ==================
B0     1.013       0.532         0.525           0.528
B1     0.983       0.538         0.537           0.538
B2     1.036       0.538         0.549           0.553
B3     1.001       0.541         0.544           0.548
B4     0.798       0.560         0.639           0.646
B5     0.513       0.539         0.632           0.652
B6     1.035       0.543         0.641           0.647
B7     1.038       0.547         0.641           0.660
S0     0.854       0.569         0.581           0.619
S1     0.857       0.574         0.586           0.624
=====  ==========  ============  ==============  ==================

- Stage figures after repair; sign-off figures at slow, func mode.
- Every SRAM inside 0.6 +/- 0.1 ns at the stage and routed.
- Least routed margins: B0, 0.028 ns above the window's floor; B7,
  0.040 ns below its ceiling.

Timing from sign-off; area and routing from the route stage:

===========================  ==========  ==========
figure                       before      after
===========================  ==========  ==========
setup WNS                    +1.648 ns   +1.744 ns
hold WNS                     +0.074 ns   +0.069 ns
clock skew                   0.411 ns    0.229 ns
clock latency                1.687 ns    1.555 ns
design area, um2             1,609,409   1,607,992
gcell edges over capacity    2           2
router violations            0           0
===========================  ==========  ==========

Aim
---

The measure at the stage decides where the routed advance lands:

===  ==================  ===============  =================  ===================
run  measure, aim        stage            sign-off           sign-off
                                          extraction         setup / hold
===  ==================  ===============  =================  ===================
1    placement, 0.6 ns   0.555 to 0.641   0.488 to 0.612     +1.688 / +0.056 ns
2    placement, 0.6 ns   0.589 to 0.617   0.499 to 0.566     +1.621 / +0.056 ns
3    placement, 0.66 ns  0.630 to 0.661   0.504 to 0.665     +1.710 / +0.060 ns
5    global, 0.55 ns     0.532 to 0.574   0.528 to 0.660     +1.744 / +0.069 ns
===  ==================  ===============  =================  ===================

- Run 1 kept the feed with the fewest buffers within 0.05 ns of the aim;
  runs 2 on, the nearest. Run 1 is commit ac76894, run 5 commit 5735153;
  runs 2 and 3 are working copies between them.
- Placement estimate to sign-off: +0.01 to -0.13 ns, by channel (B0 to
  B3 most). The estimate reads the long unbuffered trunk wires of the
  tree slow, so the registers below them gain more than the buffered
  feeds.
- Global routes to sign-off: 0.00 to +0.11 ns, by channel (run 5: B0 to
  B3 0.00 to +0.02, slice pair +0.05, B4 to B7 +0.09 to +0.11).
- Run 4 measured on global routes but left them in place for repair; its
  repair differed from the flow's (func fast hold +0.035 ns at the stage)
  and it was not signed off.
- The final code adds the check of each cell's place before legalisation
  and the clearing of feed places from macros; its clock tree DEF and
  final DEF are equal, byte for byte, to run 5's.

Core skew
---------

Late arrival of the rising edge at every ``core_clk`` register, func,
slow, route stage extraction:

=====================================  ================  ================
group                                  before, ns        after, ns
=====================================  ================  ================
all registers (5,879)                  1.464 to 1.910    1.424 to 1.661
spread                                 0.446             0.237
under ``clknet_3_0__f_core_clk``       1.540 mean        1.540 mean
under ``clknet_3_1_0_core_clk``        1.834 mean        1.564 mean
under ``clknet_3_2_0_core_clk``        1.793 mean        1.610 mean
under ``clknet_leaf_0_core_clk``       1.784 mean        1.567 mean
=====================================  ================  ================

- Before: the bank, merge and ring side (``clknet_3_1_0_core_clk``) came
  0.29 ns after the histogram and sort side, from the SRAM buffers on its
  trunk (Cause).
- After, earliest: ungated bank address and read registers under
  ``clknet_3_1_0_core_clk``, 9 buffer levels, 1.424 ns.
- After, latest: the slice buffers' capture registers behind
  ``u_sbuf/gen_memory[*].u_capture_gate``, 11 levels under
  ``clknet_3_2_0_core_clk``, 1.659 ns mean.
- The rest of the spread: gated branches, each a clock gate and its own
  small tree below a leaf (merge held registers 1.611 and 1.632 ns mean,
  the read data gate 1.600 ns), and the slice side's extra level (1.610 ns
  mean against 1.540 ns).
- Ungated registers: 1.424 to 1.644 ns (2,641); registers behind a clock
  gate: 1.504 to 1.661 ns (3,238).
- The builder's bound of 0.15 ns is not met at the registers: 0.237 ns
  after, 0.446 ns before.

Delay cells and power
---------------------

Sign-off netlists, ``make checks-clock-tree``; power from each sign-off
power run (sign-off's own simulated workload, the 25 Mhits/s stream, at
8.51 ns).

=====================================  ======================  ======================
figure                                 before                  after
=====================================  ======================  ======================
delay cells                            801                     584
their area                             12,445.0 um2            9,405.8 um2
of them holding SRAM inputs            373, 5,686.3 um2        437, 7,065.3 um2
delay cells' power                     0.0926 mW (0.34%)       0.0831 mW (0.31%)
of them at SRAM inputs                 0.0035 mW (0.013%)      0.0105 mW (0.039%)
SRAM clock cells' power                0.0511 mW (10 cells)    0.2659 mW (16 cells)
core power                             26.938 mW               27.032 mW
clock power                            8.475 mW                8.592 mW
=====================================  ======================  ======================

- More delay cells hold SRAM inputs (437 against 373): 0.53 to 0.66 ns of
  advance now covers less of the SRAMs' input hold than 0.51 to 1.04 ns
  did.
- Fewer hold the rest (147 against 428): the core's registers now lie
  within 0.24 ns of each other instead of 0.45 ns.
- Core power +0.094 mW: the 16 SRAM clock cells take 0.215 mW more than
  the 10 before, the delay cells 0.010 mW less.

Checks seen to fail
-------------------

- Window: the clock tree stage with ``SRAM_CLOCK_ADVANCE=0.55
  SRAM_CLOCK_TOLERANCE=0.005`` on the release placement, in a scratch
  build folder, chose each channel's feed again and stopped:
  ````cts: placed SRAM clock advance 0.537 to 0.556 ns, window 0.550 +/- 0.005 ns`` and ``cts: 6 SRAM clocks outside the window of 0.55 +/- 0.005 ns``; no database written``.
- Macro outline: a scratch copy of the stage that puts each SRAM buffer
  two rows below its pin's lower edge, the release rule, stopped before
  legalisation: ``cts: sram_clock_2 lies inside u_banks/u_bank2/u_mem as
  placed``. The same copy without the check before legalisation passed
  the check once legal, since the legaliser moves the cells out: hence
  both checks.
- Routed report: ``make checks-clock-tree`` on the release sign-off
  folders marks 9 SRAMs outside the window (above).

Routed check
------------

- Run: ``make signoff`` from a clean checkout of 65f715f (spare cells,
  placement guides and fill in), ``make checks-clock-tree`` on its
  sign-off folders: routed advance 0.596 to 0.704 ns at slow; B5 at
  0.700 ns and B6 at 0.704 ns lie outside the window by up to 0.004 ns.
- Clock tree stage, same run, on global routes: 0.543 to 0.592 ns; B4 to
  B7 read 0.09 to 0.12 ns below the extracted routes, B0 to B3 0.09 to
  0.11 ns, the slice pair 0.04 to 0.05 ns.
- The stage's window on global routes could not hold the extracted
  advance: B4 to B7's feeds that read 0.50 to 0.53 ns on global routes
  were barred by the window's floor of 0.50 ns.
- Fix (commit 00bb808): the route stage measures every SRAM's advance on
  its own extraction after detailed routing (``flow/core/sram_clock.tcl``,
  shared with the clock tree stage) and stops outside 0.6 +/- 0.1 ns,
  taking back ``route.odb`` and ``route.def``. The clock tree stage aims
  at 0.52 ns and stops outside 0.1 ns of its aim.
- Seen to fail: the route stage with the aim of 0.55 ns on the 65f715f
  placement (scratch build) stopped with ``route: 3 SRAM clocks outside
  the window of 0.6 +/- 0.1 ns on the extracted routes; route.odb taken
  back`` (B4 0.703, B5 0.707, B6 0.707 ns).
- With the aim of 0.52 ns on the same placement (scratch build): stage
  0.505 to 0.612 ns on global routes; route stage 0.537 to 0.650 ns;
  sign-off extraction (``--only parasitics,slack,clocks,electrical,power``
  and ``make checks-clock-tree``) 0.552 to 0.667 ns, every SRAM inside;
  setup +1.572 ns, hold +0.064 ns; 738 delay cells, 598 of them at SRAM
  inputs.
- Release 1.1 figures stand in ``runs/release_1.1.rst``.
