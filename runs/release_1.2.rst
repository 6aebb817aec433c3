Release 1.2
===========

Run
---

- Commit: 6fbf4cd (``main``).
- Command: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that
  commit with an empty build folder; ``--record`` wrote the rows of the
  release 1.2 configurations into ``runs/signoff.csv`` (committed after the
  run).
- Started 18:42 UTC, ended 21:38 UTC with ``signoff: every step passed``,
  exit 0, after 10,584 s (2 h 56 min) on 15 cores. Release 1.1's steps ran
  first (18:42 to 19:50), then release 1.2's (19:50 to 20:50), then the wait
  for the flat chip DRC of the ECO's chip.
- That exit 0 is of ``make signoff`` alone, and the run was not alone in
  its build. A ``make handoff-views`` started by hand at 20:13 UTC ran
  beside it in the same build and routed the chip again. The hand-off
  afterwards exited 2, because release 1.1's set failed its check on a chip
  built on other core views (see The chip during the run, and Hand-off).
- The clone's files after the run: only ``runs/signoff.csv`` differs from
  the commit; every generated document and picture came out equal to the
  committed one (``doc/images/core_eco.png`` and
  ``doc/integration_spares_eco.rst`` among them).

Steps
-----

=========================  ===============================================================
step                       verdict and report line
=========================  ===============================================================
signoff-core               ``SIGNOFF PASS gunnlod_core: 29 passed`` (setup +1.572 ns,
                           hold +0.064 ns, 27.922 mW)
signoff-chip               ``SIGNOFF PASS gunnlod: 30 passed`` (setup +2.149 ns, hold
                           +0.325 ns, 61.820 mW)
flat-start-release         started; result under flat-wait
checks-feed-points         PASS
checks                     flat timing PASS in every mode and corner; clock tree: every
                           SRAM inside the window (0.552 to 0.667 ns); EM PASS; bus plan
                           and output skew written
checks-fill-timing         ``fill_timing: slow PASS``, ``fast PASS`` (+6.63%, setup
                           +0.0069 ns, hold +0.0090 ns)
core-check-floorplan       ``42 passed, 0 failed``
scan-flush-final, -chip    ``SCAN FLUSH PASS: 8 chains`` at each
scan-capture               ``SCAN CAPTURE PASS: 8 chains``
xcheck-netlist             ``xcheck: PASS (netlist)``
bench-scatter              ``BENCH RUNS PASS`` on the RTL and four netlists
bench-rate-envelope        ``BENCH RUNS PASS (rtl)``, 25.000 Mhits/s, 0 lost
generated-docs             equal to the committed documents
signoff-core-density       ``SIGNOFF PARTIAL gunnlod_core_density``: AFil.g, TM1.c, TM2.c
                           open (pending rows)
eco-equivalence            equivalent, exit 0 after 9 s
eco-equivalence-release    equivalent, exit 0 after 2 s (``pileup_veto`` held at 0)
eco-net-changes            31 changed, 9 new, 0 gone; 20 of the changed touched, 11 other
eco-reroute-noedit         8 changed, 0 new, 0 gone: the 8 clock nets
eco-bench-netlists         ``BENCH RUNS PASS`` (rtl, core-final, chip-final), scatter and
                           shadow assertions
eco-bench-fault            the ``pileup`` run fails on release 1.1's routed core:
                           ``vetoed_cnt is 38, expected 49``
eco-shadow-fault           ``shadow-fault: PASS: both faults caught by the shadow check``
signoff-eco-core           ``SIGNOFF OPEN gunnlod_core-eco: 29 passed; open: goals``
                           (``nets_rerouted: 40 (at most 29)``, pending row)
signoff-eco-chip           ``SIGNOFF OPEN gunnlod-eco: 29 passed; open: frozen, levels``
                           (frozen: tool row; levels: the core's run is OPEN)
flat-start-eco             started; result under flat-wait
eco-base-layers            ``eco-base-layers: PASS, 2 pairs, every base layer identical``
eco-checks                 flat timing PASS (func slow setup +1.572 ns, fast hold
                           +0.063 ns); every SRAM inside the window (0.553 to 0.667 ns);
                           EM PASS (core 10.2%, chip 4.8% of the limit); bus plan and
                           output skew written (pin spread 0.363 ns slow, 0.153 ns fast)
eco-fill-timing            PASS (+6.04%, setup +0.0052 ns, hold +0.0085 ns)
eco-check-floorplan        ``42 passed, 0 failed``
eco-scan-flush, -chip      ``SCAN FLUSH PASS: 8 chains`` (7,048 scan flops, 2 of them used
                           spares)
eco-scan-capture           ``SCAN CAPTURE PASS: 8 chains`` (6,643 bits, 1,112 changed, 405
                           unknown in the RTL)
eco-xcheck                 ``xcheck: PASS (netlist)``
eco-docs                   ``doc/images/core_eco.png``, ``doc/integration_spares_eco.rst``
signoff-eco-core-density   ``SIGNOFF PARTIAL gunnlod_core-eco_density``: AFil.g 32.69%, TM1.c
                           11.01%, TM2.c 0.00% open (pending rows); every other rule clean
flat-wait                  ``flat-wait: release exit 0``, ``eco exit 0``: ``SIGNOFF PARTIAL
                           gunnlod-flat`` at each, drc open on ``metal1_pin_Offgrid`` (8,192,
                           kit SRAMs, pending row); ``flat_drc_core: PASS`` (core checked
                           inside the chip; 3,872 s, 3,877 s)
=========================  ===============================================================

The chip during the run
-----------------------

- ``CHIP_VIEWS`` is fixed at the first parse of the clean build
  (``build/chip/core``, the chip's estimate of the core) and exported to
  every step, so both releases' chip is routed on that estimate; sign-off
  times it on the core's hand-off views (R7-10).
- A ``make handoff-views`` started by hand beside the run at 20:13 UTC
  parsed with the hand-off views present and routed the chip again on them.
  The run's ``signoff-eco-chip`` step then routed it again on the estimate.
  The chip's final.def after the run is the signed-off one byte for byte
  (sha256 255498ff...); its GDS was streamed again (sha256 5616adbb... at
  sign-off, 8ae06537... after the run).
- The chip's GDS after the run was signed off again:
  ``signoff run signoff/gunnlod.toml --out build/signoff/gunnlod_resign``,
  20:50 to 21:14 UTC: ``SIGNOFF PASS gunnlod: 31 passed`` (setup
  +2.149 ns, 61.820 mW, the record check included).
- The flat chip DRC of release 1.1 judged the GDS streamed at sign-off; the
  ECO's chip was merged on the final.def above.

Release 1.2 figures
-------------------

- ECO stage (``build/eco/core/reports/eco_changes.txt``): 9 spares used, 29
  touched nets (9 new), 0 router DRC markers, 0 unrouted nets, 0 wiring
  faults, 0 antenna violations; fill stripped in 5,197 gcells (709 runs)
  and redrawn; extracted func slow setup +1.569 ns, fast hold +0.090 ns.
- New paths (``eco_paths.rpt``): worst setup +2.285 ns
  (``window_hit[7][0]`` to ``u_sbuf/port_addr[0][2]``), worst hold
  +0.155 ns (scan link ``shift_register[31]`` to the shadow bit), recovery
  +3.953 ns, removal +1.448 ns, shadow-to-configuration crossing +6.681 ns
  within its 8.51 ns bound.
- ECO core sign-off: setup +1.573 ns, hold +0.064 ns, 27.923 mW, IR drop
  0.0695% (0.834 mV), clock skew 0.216 ns, port skew 0.133 ns; cells
  added, removed, moved, resized 0; ``nets_rerouted`` 40.
- ECO chip sign-off: setup +2.149 ns, hold +0.326 ns, 61.808 mW, IR drop
  0.587% (7.04 mV).
- Density of the ECO core (density variant): Activ 32.69%, GatPoly
  22.72%, Metal1 to Metal5 43.01, 37.68, 39.12, 48.27, 48.78%, TopMetal1
  11.01%, TopMetal2 0.00% (release 1.1's: 43.82, 38.56, 39.88, 49.91,
  50.14%, 10.98%).
- Scan: chains 0 and 3 at 882 flops, the others 880 to 881; 76 spare
  flip-flops apart.

CI
--

- ``.ci/run`` on a clean clone of 7ec244b with an empty HOME
  (``env -i PATH PDK_ROOT PYTHON_EXE HOME=<empty>``), 21:15 to 21:21 UTC:
  ``14 passed, 0 failed`` in 331 s, release 1.2's ``eco_sources``,
  ``eco_function_chip``, ``eco_function_core`` and ``eco_bench_rtl``
  among them.

Hand-off
--------

- ``make handoff CHIP_VIEWS=build/chip/core`` in the same clone and build,
  21:41 to 21:43 UTC, exit 2: ``CHIP_VIEWS`` is given so that no step
  routes the chip again and the hand-off carries the signed-off chip.
- ECO set (``build/handoff_eco``, manifest coherent): ``handoff-check:
  PASS, 23 views of 2 levels``; core GDS sha256 9c9593b3..., chip GDS
  5057d592....
- Release 1.1 set (``build/handoff``): 23 views written; ``handoff-check:
  FAIL`` on 4 items, ``gunnlod: FAIL built on another
  build/handoff/gunnlod_core/gunnlod_core.lef (build/chip/stamp/gds does not
  hold it)`` and the three Liberty views: the chip is routed on the chip's
  estimate of the core, not on the handed-off views (R7-10). Core GDS
  a72ada40..., chip GDS 8ae06537... (signed off again, above).
- Both manifests name commit 6fbf4cd with ``runs/signoff.csv`` changed by
  the run's ``--record``.
