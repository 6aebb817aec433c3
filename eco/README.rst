Release 1.2: pile-up veto as a metal-only ECO
=============================================

Release 1.2 adds configuration bit 55, ``pileup_veto``, to release 1.1 by a
metal-only change on release 1.1's routed core. Release 1.1's RTL, flow
scripts and sign-off configurations stay as they are; ``make`` builds release
1.1 from them and applies the change on top.

Contents
--------

- ``patches/``: the RTL change and the bench's additions, applied in name
  order to a copy of the sources under ``build/eco/src``.
  ``10_rtl_pileup_veto.patch`` is the RTL; ``20_bench_pileup_veto.patch``
  the reference model, the vector generator, the testbench's status
  read-back, the ``pileup`` run's vectors and the copy's ``design.json``.
- ``make_src.sh``: builds ``build/eco/src`` from the committed sources and
  patches, stops on a patch that fails, and checks that the patched
  generator writes the copy's vectors byte for byte; a stamp of the inputs
  skips an unchanged copy.
- ``src.mk``: ``eco-src``, ``eco-bench`` (every run on the patched RTL or an
  ECO netlist, ``ECO_BENCH_LEVEL``, with the scatter and shadow assertions,
  in the four-state simulator or in Verilator, ``ECO_BENCH_SIM``),
  ``eco-bench-fault`` (the ``pileup`` run must fail on release 1.1's routed core) and
  ``eco-shadow-fault`` (the shadow assertion must fail on two faulty copies
  of the patched ring, ``shadow_fault.sh``).
- ``eco.mk``: the ECO's make rules (sources, synthesis of the patched RTL,
  the ECO stage, its views, the chip on the ECO'd core, sign-off).
- ``base.mk``: ``eco-base-layers``, release 1.1's and the ECO's final GDS
  (core and chip) compared by ``scripts/gds_base_compare.py``: every layer
  but Metal1 to TopMetal2 and their vias identical. Record:
  ``runs/eco_base_layers.rst``.
- ``designs/gunnlod_core_eco.json`` and ``designs/gunnlod_eco.json`` (in the
  repository's ``designs/``): release 1.1's designs on ``build/eco/src``,
  with ``pileup`` in place of ``scanner`` (the bench holds 12 runs).
  Record: ``runs/eco_bench.rst``.

Function
--------

- Bit 55 of the ring's configuration, ``pileup_veto``, reset 0.
- Shadow bit: ``ring_clk``, reset by the ring's reset, loaded from ``sr[55]``
  on an accepted load, as the other shadow bits.
- Configuration bit: ``core_clk``, reset by the core's reset, taken from the
  shadow bit on the core edge that takes the other configuration bits.
- Veto stage: a hit with its pile-up flag (bit 0) leaves the veto window as
  a vetoed hit when ``pileup_veto`` is 1 on the cycle that it leaves. It sends
  no record and counts once in ``vetoed_cnt``. Guard hits are vetoed as
  before. With the bit at 0 the logic is release 1.1's.

ECO plan
--------

Cells: spares placed by release 1.1's placement stage only; no cell is
added, removed, moved or resized.

=====================  ====================  ===========================================
new logic              spare                 choice
=====================  ====================  ===========================================
shadow bit             ``sg13g2_sdfrbpq_1``  free spare of a ``u_ring`` cluster on the
                                             ``ring_clk`` tree, nearest ``shift_register[55]``
shadow hold mux        ``sg13g2_mux2_1``     free spare nearest the shadow bit
configuration bit      ``sg13g2_sdfrbpq_1``  free spare on the ``core_clk`` tree nearest
                                             ``u_coinc/window_veto[7]``
configuration mux      ``sg13g2_mux2_1``     free spare nearest the configuration bit
veto AND               ``sg13g2_and2_1``     ``pileup_veto & window_hit[7][0]``, nearest
                                             ``window_veto[7]``
veto OR                ``sg13g2_or2_1``      ``window_veto[7] | AND``, nearest ``window_veto[7]``
veto NOR               ``sg13g2_nor2_1``     ``~(window_veto[7] | AND)`` for the loads of an
                                             inverter that also feeds the register's own
                                             next state, nearest ``window_veto[7]``
repeaters              ``sg13g2_buf_2``      one beside the driver of each new branch over
                                             600 um (``ECO_REPEATER_REACH``)
=====================  ====================  ===========================================

Nets:

- Each used spare pin leaves its tie net.
- Hold muxes: shadow ``D = load_accept ? sr[55] : Q``; configuration
  ``D = load_event ? shadow : Q``. ``load_accept`` and ``load_event`` are the
  enable nets of the clock gates of ``u_ring/shadow`` and
  ``u_ring/configuration``, found through the clock tree from those
  registers.
- ``window_veto[7]``'s functional loads move to the OR's output, but for
  two: the register's own next-state gate, which holds the raw bit while the
  window stands, and its scan load (the next chain flop's scan input). An
  inverter on the raw bit that feeds that gate stays; its other loads take
  the NOR's output.
- Reset: each used flip-flop's ``RESET_B`` joins the reset net of the
  nearest register of its domain (``u_ring/shadow`` for the shadow bit,
  ``u_coinc`` for the configuration bit).
- Scan: each used flip-flop joins the chain of the nearest chain register
  of its clock, right after it; its ``SCE`` joins that register's scan
  enable net. Each of the two chains grows by one register.
- Routing: only the touched nets are rerouted, 29 nets, 9 of them new (the
  plan's count, ``eco_changes.txt``). A scratch session reads the patched
  DEF with every other net held as special wires and release 1.1's fill
  held as obstructions, routes the 29 nets and splices their wiring back.
  Routed in the edit session instead, the router also routed 8 clock nets
  anew and moved 3 neighbours (release 1.2, ``make eco-reroute-noedit``).
  Release 1.1's metal fill stays square for square.

Timing of the new paths:

- ``sr[55]`` to the shadow bit: ``ring_clk``, 100 ns.
- Shadow bit to the configuration bit: a ``ring_clk`` to ``core_clk``
  crossing, qualified like the other shadow bits (taken on the synchronised
  load toggle).
- ``load_event`` to the configuration mux and the configuration bit to the
  veto gates: ``core_clk``, across the core from ``u_ring`` to ``u_coinc``.
- ``window_veto[7]`` and ``window_hit[7][0]`` through the veto gates into
  the scanner's step logic: ``core_clk``.
- Scan shift into and out of each used flip-flop: ``shift`` mode hold.
- One timing exception, the shadow bit's crossing into ``core_clk``: the
  other shadow bits' bound, ``set_max_delay -ignore_clock_latency`` of one
  core period (8.51 ns) and no hold check (``constraints/gunnlod_core_eco.sdc``).
  Its premise, the shadow unchanged at the 2 core edges before the edge that
  takes it and until the acknowledge is back in the ring domain, is the
  bench's shadow assertion (``scripts/bench_runs.sh --shadow`` in the patched
  copy, on every run of ``eco-bench``; record: ``runs/eco_bench.rst``).
