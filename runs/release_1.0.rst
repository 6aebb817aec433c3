Release 1.0
===========

Run
---

- Commit: 54f5264 (``main``).
- Command: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that
  commit with an empty build folder; ``--record`` renews ``runs/signoff.csv``,
  since the layouts' figures moved since the last record.
- Started 04:38 UTC, ended with ``signoff: every step passed``, exit 0, after
  3,063 s (51 min) on 15 cores.
- Then ``make handoff`` (below) and ``make core-timing`` in the same clone.
- Files the run rewrote, committed after it: ``runs/signoff.csv``,
  ``doc/bus_plan.rst``, ``doc/images/chip_final.png``,
  ``runs/core_place_timing.txt``. The pad list and the integration tables came
  out unchanged.

Steps
-----

=====================  ===========================================================
step                   verdict and report line
=====================  ===========================================================
signoff-core           ``SIGNOFF PASS gunnlod_core: 29 passed; not applicable:
                       frozen, rebuilt, levels, faults, record``
signoff-chip           ``SIGNOFF PASS gunnlod: 30 passed; not applicable: frozen,
                       rebuilt, faults, record``
checks: flat timing    PASS in func, shift and capture at slow and fast; worst
                       setup +1.346 ns (func, slow), worst hold +0.074 ns (fast)
checks: clock tree     written; core_clk 1.964 to 2.394 ns at slow (skew 0.430 ns
                       over 5,879 registers), SRAM clocks 1.047 to 1.585 ns
checks: EM             PASS at both levels; worst 10.1% of the limit (core
                       Metal1 VDD rails), chip worst 4.6% (Metal1 rails)
checks: bus plan       ``doc/bus_plan.rst`` regenerated; worst bus slack
                       +1.964 ns (C, slice-buffer SRAMs to capture)
core-check-floorplan   every target passes; utilisation 57.0% placed
scan-flush-final       ``SCAN FLUSH PASS: 8 chains`` (core's routed netlist)
scan-flush-chip        ``SCAN FLUSH PASS: 8 chains`` (chip's final netlist
                       through its pads)
scan-capture           ``SCAN CAPTURE PASS: 8 chains``; 6,713 bits compared,
                       1,496 changed by the capture, 333 left unknown by the RTL
xcheck-netlist         ``xcheck: PASS (netlist)``: no unknown control output
                       after reset on the final netlists
bench-scatter          ``BENCH RUNS PASS`` on the RTL, the core's synthesized
                       and final netlists and the chip's synthesized and final
                       netlists: every bank write at 3 cycles, bound 4
generated-docs         pad list (55 pads, lead 15 unbonded, no crossing wires),
                       chip picture and integration tables written
=====================  ===========================================================

Figures
-------

- Core: setup +1.648 ns (func, slow), hold +0.074 ns (func and capture,
  fast); shift and capture setup +17.764 ns; 30,052 logic cells,
  32,159 synthesized, 39,300 placed; utilisation 58.3%; 26.94 mW;
  IR drop 0.082% (0.99 mV); clock skew 0.411 ns, port skew 0.222 ns,
  clock slew 61 ps; 0 DRC markers; LVS clean; lines 100%, branches 99.5%;
  mutants 93.3%, control 90%; block 1675.68 x 1678.32 um
  (2,812,327 um2).
- Chip: setup +1.461 ns, hold +0.454 ns; 60.82 mW with 33.88 mW in the pads;
  IR drop 0.566% (6.79 mV); 0 DRC markers (main, extra and density rules);
  LVS clean with the core's PASS found by the levels check; mutants 100%,
  control 90%; die 2480 x 2480 um (6,150,400 um2).
- Throughput ``FIGURE sustained_mhits`` 25.00 at both levels (the slope over
  the workload's steady window reads 24.998 Mhits/s; the figure is given to
  its 0.01 Mhits/s resolution).

Sign-off report lines
---------------------

Core (``runs/signoff_core.txt``)::

    signoff 1.6d: gunnlod_core (block, ihp-sg13g2); logs in build/signoff/gunnlod_core
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        19 of 19 items passed, 18 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  electrical   28 of 28 items passed, 86 s
    PASS  corners      15 of 15 items passed, 88 s
    PASS  slack        63 of 63 items passed, 94 s
    PASS  crossings    13 of 13 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  macros       11 of 11 items passed, 118 s
    PASS  constrained  26 of 26 items passed, 147 s
    PASS  sdc          33 of 33 items passed, 148 s
    PASS  clocks       24 of 24 items passed, 148 s
    PASS  exceptions   3 of 3 items passed, 148 s
    PASS  coverage     4 of 4 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 232 s
    PASS  power        7 of 7 items passed, 297 s
    PASS  rtl          6 of 6 items passed, 320 s
    PASS  routing      6 of 6 items passed, 337 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  lvs          11 of 11 items passed, 505 s
    PASS  drc          3 of 3 items passed, 1408 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_mhits=25 synth_cells=32159 die_area_um2=2.8123e+06 core_area_um2=2.7614e+06 cell_area_um2=7.4241e+05 wire_length_um=2.1774e+06 power_mw=26.938 period_ns=8.51 setup_slack_ns=1.648 hold_slack_ns=0.073656 timed_endpoints=65330 exceptions=32 excepted_endpoints=912 max_delays_ns=166.02
    SIGNOFF PASS gunnlod_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Chip (``runs/signoff_chip.txt``)::

    signoff 1.6d: gunnlod (block, ihp-sg13g2); logs in build/signoff/gunnlod
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 0 s
    PASS  structure    6 of 6 items passed, 1 s
    PASS  equiv        3 of 3 items passed, 1 s
    PASS  rtl          3 of 3 items passed, 8 s
    PASS  crossings    8 of 8 items passed, 20 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 21 s
    PASS  parasitics   3 of 3 items passed, 21 s
    PASS  clocks       3 of 3 items passed, 23 s
    PASS  constrained  26 of 26 items passed, 23 s
    PASS  sdc          33 of 33 items passed, 23 s
    PASS  exceptions   3 of 3 items passed, 23 s
    PASS  corners      15 of 15 items passed, 23 s
    PASS  slack        54 of 54 items passed, 23 s
    PASS  grid         11 of 11 items passed, 23 s
    PASS  electrical   28 of 28 items passed, 24 s
    PASS  bench        19 of 19 items passed, 55 s
    PASS  power        7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  macros       11 of 11 items passed, 58 s
    PASS  gatesim      24 of 24 items passed, 59 s
    PASS  ir           2 of 2 items passed, 63 s
    PASS  routing      6 of 6 items passed, 72 s
    PASS  coverage     4 of 4 items passed, 78 s
    PASS  lvs          24 of 24 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 370 s
    PASS  drc          3 of 3 items passed, 936 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_mhits=25 synth_cells=39 die_area_um2=6.1504e+06 core_area_um2=3.1308e+06 cell_area_um2=212.28 wire_length_um=18827 power_mw=60.817 period_ns=8.51 setup_slack_ns=1.4608 hold_slack_ns=0.45354 timed_endpoints=93 exceptions=8 excepted_endpoints=18 max_delays_ns=48.51
    SIGNOFF PASS gunnlod: 30 passed; not applicable: frozen, rebuilt, faults, record

Hand-off
--------

``make handoff`` on the same clone and build, after the sign-off: 7 min 42 s,
``handoff-check: PASS, 23 views of 2 levels``. The manifest
(``build/handoff/manifest.json``, written 2026-12-24 05:37 UTC) names commit
54f52643aa91 with the tree marked dirty by the three files that the sign-off
run had just rewritten (``doc/bus_plan.rst``, ``doc/images/chip_final.png``,
``runs/signoff.csv``). The three SPEF files of a level are equal: the kit's
extraction rules hold one nominal corner.

=====================================  ============  ================
file                                   bytes         sha256 (first 16)
=====================================  ============  ================
gunnlod_core/gunnlod_core.gds          51723386      bdbbd6a768f57871
gunnlod_core/gunnlod_core.lef          18889         73f5d657ad1c8261
gunnlod_core/gunnlod_core.v            6555844       1f0bf97cb963bb1a
gunnlod_core/gunnlod_core.pg.v         7735476       ded6348211ff6733
gunnlod_core/gunnlod_core_slow.lib     151375        29d7ef452b4e8f31
gunnlod_core/gunnlod_core_typ.lib      151390        f85412a5b1e4fb72
gunnlod_core/gunnlod_core_fast.lib     150914        3169b0ed20e13302
gunnlod_core/gunnlod_core_slow.spef    55550318      5c5512a52f586eae
gunnlod_core/gunnlod_core_typ.spef     55550318      5c5512a52f586eae
gunnlod_core/gunnlod_core_fast.spef    55550318      5c5512a52f586eae
gunnlod_core/gunnlod_core_func.sdc     194969        1fe7f322def3ae90
gunnlod_core/gunnlod_core_shift.sdc    11456         ce88a273a36ee9b5
gunnlod_core/gunnlod_core_capture.sdc  11458         1a0cf5e4475f642a
gunnlod/gunnlod.gds                    99880372      9ce1bc7a61cfa7cb
gunnlod/gunnlod.lef                    73340         ed517ef8e3d68c9b
gunnlod/gunnlod.v                      10019         87aa3879df22bc86
gunnlod/gunnlod.pg.v                   14955         bbb36ddeb18c3290
gunnlod/gunnlod_slow.spef              47698         0abc510d9e5f1d0b
gunnlod/gunnlod_typ.spef               47698         0abc510d9e5f1d0b
gunnlod/gunnlod_fast.spef              47698         0abc510d9e5f1d0b
gunnlod/gunnlod_func.sdc               13200         7a7a3f483f4f6afd
gunnlod/gunnlod_shift.sdc              11522         0aa9cd97c8e1a608
gunnlod/gunnlod_capture.sdc            11524         bbac2c66ee43cb41
=====================================  ============  ================
