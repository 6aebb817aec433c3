Release 1.1
===========

Run
---

- Commit: 00bb808 (``main``).
- Command: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that
  commit with an empty build folder; ``--record`` renews ``runs/signoff.csv``.
- Started 12:50 UTC, ended with ``signoff: every step passed``, exit 0, after
  3,213 s (53 min 33 s) on 15 cores.
- Then ``make handoff`` in the same clone and build (below).
- Files the run rewrote, committed after it: ``runs/signoff.csv``,
  ``doc/bus_plan.rst``, ``doc/images/chip_final.png``,
  ``doc/images/core_final.png``, ``doc/integration_spares.rst``,
  ``doc/integration_views.rst``. The pad list came out unchanged.

Earlier run
-----------

- Commit 65f715f, the same command in a clean clone: exit 0 after 4,038 s,
  every step passed, core setup +1.630 ns, hold +0.069 ns, 28.028 mW.
- ``make checks-clock-tree`` in it read the SRAM clock advance 0.596 to
  0.704 ns: B5 (0.700 ns) and B6 (0.704 ns) outside the 0.6 +/- 0.1 ns
  window, which that check reports and does not fail on.
- Commit 00bb808 holds the advance to the window in the route stage (SRAM
  clock runs, Routed check). This release is the run of 00bb808.

Steps
-----

=====================  ===========================================================
step                   verdict and report line
=====================  ===========================================================
signoff-core           ``SIGNOFF PASS gunnlod_core: 29 passed; not applicable:
                       frozen, rebuilt, levels, faults, record``
signoff-chip           ``SIGNOFF PASS gunnlod: 30 passed; not applicable: frozen,
                       rebuilt, faults, record``
checks-feed-points     ``feed_points: signoff/gunnlod.toml matches the pad ring:
                       PASS`` (8 VDD and 8 VSS feed points)
checks: flat timing    PASS in func, shift and capture at slow and fast; worst
                       setup +1.572 ns (func, slow), worst hold +0.063 ns (fast)
checks: clock tree     written; core_clk 1.955 to 2.182 ns at slow (skew
                       0.227 ns over 5,946 registers); SRAM advance 0.552 to
                       0.667 ns, every SRAM inside the window; 738 delay cells
checks: EM             PASS at both levels; worst 10.2% of the limit (core
                       Metal1 VSS rails), chip worst 4.8% (Metal1 rails)
checks: bus plan       ``doc/bus_plan.rst`` regenerated; worst bus slack
                       +1.572 ns (C, slice-buffer SRAMs to capture)
checks: output skew    slow: data to ``out_clk`` +1.772 to +3.631 ns at the
                       pads, pin spread 0.363 ns late, 0.309 ns early; fast:
                       +0.478 to +1.544 ns, 0.153 and 0.127 ns
core-check-floorplan   ``42 passed, 0 failed``; utilisation 57.5% placed
scan-flush-final       ``SCAN FLUSH PASS: 8 chains`` (core's routed netlist)
scan-flush-chip        ``SCAN FLUSH PASS: 8 chains`` (chip's final netlist
                       through its pads)
scan-capture           ``SCAN CAPTURE PASS: 8 chains``; 6,686 bits compared,
                       1,049 changed by the capture, 360 left unknown by the RTL
xcheck-netlist         ``xcheck: PASS (netlist)``
bench-scatter          ``BENCH RUNS PASS`` on the RTL and the four netlists:
                       every bank write at 3 cycles, bound 4; ``rate``
                       sustained_mhits 25.746 at each level
generated-docs         pad list (55 pads, lead 15 unbonded, no crossing wires),
                       pictures, integration tables, spare table (546 spare
                       cells in 39 clusters)
signoff-core-density   ``SIGNOFF PARTIAL gunnlod_core_density (not signed
                       off)``: drc open on AFil.g, TM1.c and TM2.c, each a
                       pending row of ``signoff/pending``; every other main,
                       extra and fill rule writes 0 markers
=====================  ===========================================================

Figures
-------

- Core: setup +1.572 ns (func, slow), hold +0.064 ns (fast); 30,052
  logic cells, 32,159 synthesized, 41,103 placed; utilisation 59.0% routed; cell
  area 762,920 um2; 27.922 mW; IR drop 0.0695% (0.834 mV); clock skew
  0.216 ns, port skew 0.132 ns, clock latency 1.589 ns, clock slew 54 ps;
  0 DRC markers (density not run in this check); LVS clean; lines 100%,
  branches 99.5%; mutants 93.3%, control 90%.
- Chip: setup +2.149 ns, hold +0.325 ns; 61.820 mW with 33.898 mW in the
  pads; IR drop 0.587% (7.04 mV); 0 DRC markers counted (main, extra and
  density rules); LVS clean with the core's PASS found by the levels
  check; lines 100%, branches 100%; mutants 100%, control 95%.
- Throughput ``FIGURE sustained_mhits`` 25.746 at both levels, offered
  25.749 Mhits/s on 9.709 ns link clocks, 0 hits lost.

Chip DRC inside the core's outline
----------------------------------

- The chip drc's marker files (``drc/*.lyrdb`` of the chip's sign-off
  folder, 10 files) hold 730 markers, all of class Pad.fR where a bond pad
  meets its I/O cell, and 0 inside the core's outline (401.28, 399.00) to
  (2076.96, 2077.32) um. Release 1.0: 845 inside (Chip DRC inside the
  core's outline).

Density
-------

From the density deck's own log in each run (``drc/density.log``):

=========  ======================  ======================  ==============
layer      core alone (variant)    chip, die               kit's limits
=========  ======================  ======================  ==============
Activ      32.69%                  37.09%                  35 to 55%
GatPoly    22.72%                  16.15%                  at least 15%
Metal1     43.82%                  42.76%                  35 to 60%
Metal2     38.56%                  38.48%                  35 to 60%
Metal3     39.88%                  52.79%                  35 to 60%
Metal4     49.91%                  57.15%                  35 to 60%
Metal5     50.14%                  56.06%                  35 to 60%
TopMetal1  10.98%                  31.96%                  25 to 70%
TopMetal2  0.00%                   32.98%                  25 to 70%
=========  ======================  ======================  ==============

- The chip passes every density rule with the core's own fill counted.
- The core alone misses AFil.g, TM1.c and TM2.c, the three rows of
  ``signoff/pending``; their text gives these figures since this record
  (the release commit's rows gave 32.58% and 10.62% from an earlier build).

Delay cells and power
---------------------

From ``make checks-clock-tree`` (delay cells) and the core sign-off's
instance power (sign-off's workload, 25 Mhits/s, 8.51 ns):

=====================================  ======================  ======================
figure                                 release 1.0             release 1.1
=====================================  ======================  ======================
delay cells                            801, 12,445.0 um2       738, 11,715.6 um2
of them holding SRAM inputs            373, 5,686.3 um2        598, 9,465.7 um2
delay cells' power                     0.0926 mW (0.34%)       0.0737 mW (0.26%)
of them at SRAM inputs                 0.0035 mW (0.013%)      0.0180 mW (0.064%)
SRAM clock cells                       10, 0.0511 mW           16, 0.2725 mW
spare cells and ties                   none                    741, 0.3701 mW
core power                             26.938 mW               27.922 mW
=====================================  ======================  ======================

- The core draws 0.984 mW more: spare cells and ties 0.370 mW (78 spare
  flip-flops on the clock trees), SRAM clock cells 0.221 mW, delay cells
  0.019 mW less; the rest follows the new placement's trees and repair.
- Spare flip-flops: 78 ``sg13g2_sdfrbpq_1`` (2 in each of the 39 clusters),
  each with its CLK on a clock net, counted in the release build's
  ``build/core/final.def`` by ``awk '$1=="-" && $2 ~ /^spare_/ {print $3}'
  build/core/final.def | sort | uniq -c`` and in ``final.odb`` by a query in the
  router of the instances named ``spare_*`` (2026-12-24).

Hand-off
--------

``make handoff`` on the same clone and build, after the sign-off, from
13:50 to 14:30 UTC: ``handoff-check: PASS, 23 views of 2 levels``. The
manifest (``build/handoff/manifest.json``, written 2026-12-24 14:29 UTC)
names commit 00bb808425d5 with the tree marked dirty by the six files that
the sign-off run had just rewritten, and ``coherent`` true. The three SPEF
files of a level are equal: the kit's extraction rules hold one nominal
corner.

=====================================  ============  ================
file                                   bytes         sha256 (first 16)
=====================================  ============  ================
gunnlod_core/gunnlod_core.gds          72797426      ed7e737033666fda
gunnlod_core/gunnlod_core.lef          19545         828c83da022c9cda
gunnlod_core/gunnlod_core.v            6726864       b29fa4ad3a2d27bd
gunnlod_core/gunnlod_core.pg.v         7960586       3a1a9139e9191105
gunnlod_core/gunnlod_core_slow.lib     146355        af90b4bc968ab31c
gunnlod_core/gunnlod_core_typ.lib      148193        8925217a0f769ffc
gunnlod_core/gunnlod_core_fast.lib     145756        eaad961d37e5757e
gunnlod_core/gunnlod_core_slow.spef    58406706      ee3d23668f9257c3
gunnlod_core/gunnlod_core_typ.spef     58406706      ee3d23668f9257c3
gunnlod_core/gunnlod_core_fast.spef    58406706      ee3d23668f9257c3
gunnlod_core/gunnlod_core_func.sdc     194903        79d46b3f07362738
gunnlod_core/gunnlod_core_shift.sdc    11456         ce88a273a36ee9b5
gunnlod_core/gunnlod_core_capture.sdc  11458         1a0cf5e4475f642a
gunnlod/gunnlod.gds                    117041026     949e33ae170c616a
gunnlod/gunnlod.lef                    71902         70bcf9fd18db73b7
gunnlod/gunnlod.v                      10019         87aa3879df22bc86
gunnlod/gunnlod.pg.v                   14955         bbb36ddeb18c3290
gunnlod/gunnlod_slow.spef              47222         891ac37ef0c13a60
gunnlod/gunnlod_typ.spef               47222         891ac37ef0c13a60
gunnlod/gunnlod_fast.spef              47222         891ac37ef0c13a60
gunnlod/gunnlod_func.sdc               13200         7a7a3f483f4f6afd
gunnlod/gunnlod_shift.sdc              11522         0aa9cd97c8e1a608
gunnlod/gunnlod_capture.sdc            11524         bbac2c66ee43cb41
=====================================  ============  ================

Sign-off report lines
---------------------

- Core: ``runs/signoff_core.txt``.
- Chip: ``runs/signoff_chip.txt``.
- Density variant of the core: ``runs/signoff_core_density.txt``.
