Release 1.2 bench: the pileup run
=================================

Configuration bit 55, ``pileup_veto``, is specified in the specification
(Scanner, Veto stage; Control ring, configuration table) and the interface
description (Configuration word; Where requests meet). The bench's additions
for it are the patch ``eco/patches/20_bench_pileup_veto.patch``, applied
after the RTL patch ``eco/patches/10_rtl_pileup_veto.patch`` to a copy of the
sources; ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay release 1.1's.

Sources
-------

- ``eco/make_src.sh`` (``make -f eco/src.mk eco-src``) builds
  ``build/eco/src`` from the committed ``rtl/``, ``tb/``, ``model/``,
  ``tests/``, ``designs/``, ``scripts/``, ``design.json``,
  ``tools/simulate.sh`` and ``views/bondpad_70x70.v`` (``git archive
  HEAD``), applies every ``eco/patches/*.patch`` in name order with
  ``patch -p1``, and stops on the first that fails.
- The patched ``model/gen_cases.py`` then writes all 17 cases' vectors again
  (34 files); they must equal the copy's ``tests/cases`` byte for
  byte, or the script stops. The patch carries the vectors that it changes,
  as the repository commits generated vectors.
- ``build/eco/src.stamp`` holds the committed tree of each input and the
  script's hash; a second call with no input changed prints
  ``eco-src: build/eco/src is up to date`` (0.04 s).

Patch 20
--------

=============================  ===================================================================
file                           change
=============================  ===================================================================
``model/gunnlod_model.py``     ``Config.pileup_veto`` (bit 55); the veto stage vetoes a non-guard
                               hit with its pile-up flag while the bit is 1; a hit is decided
                               when the eighth hit after it arrives or a flush token empties the
                               window (was: the seventh), as the specification states, so the
                               bit is read on the cycle the hit leaves; a snapshot of every
                               counter at each load; the number of each refused load
``model/gen_cases.py``         case ``pileup`` (on the bench's clock phases in every timing
                               variant, as ``reset`` and ``domain_resets``); ``R`` lines for a
                               case that reads its status back, and an ``F`` line for each of its
                               refused loads
``tb/gunnlod_tb.sv``           ``R K FIELD VALUE`` lines: after the load of configuration K the
                               bench shifts the ring's 128 bits out and checks each field; ``F K``
                               lines: the 128 bits after the refused load of configuration K must
                               be the word shifted in; it fails when a line is never checked;
                               the shadow assertion (``SHADOW_CHECK``, below)
``tb/verilator_pads.v``        pad cells with directed pins, for Verilator runs of the bench (the
                               kit's pad models make every pad pin inout)
``scripts/bench_runs.sh``      ``--shadow``: the shadow assertion, with its probes written for the
                               RTL or found in a netlist; ``--sim verilator``: the bench built by
                               Verilator (``--binary --timing``) instead of the
                               four-state simulator
``tests/cases/pileup.*``       vectors of the new run (316 hits, 295 records, 629.5 us)
``tests/cases/*.stim``         ``rate``, ``reset``, ``workload``: the ``end`` line 100 ns later
                               (87,800, 529,600, 95,800 ns); with 8 hits waiting at the last
                               flush, the model's last record leaves 30 ns later; every record
                               and counter is unchanged
``design.json`` (copy)         ``+test=pileup`` after the twelve runs, for
                               ``scripts/bench_runs.sh`` in the copy
=============================  ===================================================================

The ``pileup`` run
------------------

Windows 20 fine units, ``lag_max`` 600 and ``idle_max`` 1,500 core cycles
(12.8 us). Each phase ends in an idle flush, which empties the veto window,
and each load lands 1.5 us or more after it. The run opens with the
``scanner`` run's stimulus and seed, so that the ECO's designs hold 12 runs
with ``pileup`` in place of ``scanner``: its 87 records equal the
``scanner`` run's, and the read-back after configuration 2 equals the
``scanner`` run's 12 final counters.

Each block sends one slice per entry: link 0 hits (fine, channel) and a
link 1 hit at fine 1000.

=====  =====================================================  ===============  ===============
slice  link 0 hits                                            bit 0            bit 1
=====  =====================================================  ===============  ===============
1      pile-up (100, 40), (300, 120); plain (200, 80),        4 sent           2 sent,
       (400, 160)                                                              2 vetoed
2      guard (100, 40); pile-up (110, 300) 10 units from it;  2 vetoed by the  3 vetoed, the
       pile-up (500, 200)                                     guard, 1 sent    near one once
3      guard with its pile-up flag (100, 40); plain           1 vetoed         1 vetoed
       (300, 100)
4      pile-up (100, 50) before (105, 51), (110, 52)          group of 3       (105, 51)
                                                                               starts the group
5      (100, 60), pile-up (105, 61), (110, 62)                one group        (110, 62) starts
                                                                               a new group
6      (100, 20), pile-up (108, 21), (600, 220)               (108, 21) joins  vetoed
7      pile-up (100, 70), (300, 90); guard (600, 30); link 1  3 sent, guard    header alone
       hit with its pile-up flag                              vetoed
=====  =====================================================  ===============  ===============

Loads in the middle of a slice: slice 1300 (1400) holds 12 link 0 hits
80 fine units apart. Link 0 and link 1 each send one hit of the next slice,
which closes it; the scanner passes its first 4 hits and waits with the last
8 in the window. The load lands 5 us after the close, and the next slices'
hits and the idle flush push the 8 out.

=========  =========  ===============================  =================================
slice      load       pile-up positions before the     pile-up positions from the load
                      load                             (and one hit of each next slice)
=========  =========  ===============================  =================================
1300       1 to 0     1, 3: vetoed                     4, 7, 11: sent
1400       0 to 1     2, 3: sent                       4, 9: vetoed
=========  =========  ===============================  =================================

Resets of the core alone (review row R6-07): after the ring-alone reset,
configuration 10 sets the bit to 1, then two resets of the core alone
(``core_clk`` stopped around ``rst_n``, 13.5 us), each with the bit at 1 when
``rst_n`` falls. Each load is shifted in from the ring's third edge after the
reset and lands on a chosen ``ring_clk`` edge after the core's release. Each
phase sends the first two slices of the pattern (isolated pile-up hits; a
guard hit with pile-up hits near it and far from it).

=======  ==============================  ============================  ===========================
slices   before                          load                          pile-up hits
=======  ==============================  ============================  ===========================
1800-1   configuration 10, bit 1         taken                         vetoed: 3 events, 1 event
1900-1   core-alone reset at 510.39 us   configuration 11, bit 1, on   vetoed: 3 events, 1 event
                                         the third ``ring_clk`` edge
                                         after the core's release:
                                         taken
2000-1   core-alone reset at 541.56 us   configuration 12, bit 1, on   sent (the bit is 0 from the
                                         the second edge: refused at   reset): 5 events, 2 events
                                         555,080 ns; the read after
                                         it returns the word
=======  ==============================  ============================  ===========================

``vetoed_cnt`` read back over the ring (every other counter is checked too):

=================  =============================================  ==========  ===========
read after load    snapshot of                                    pileup      release 1.1
=================  =============================================  ==========  ===========
2                  the ``scanner`` part                           30          30
3                  plus block 1100, bit 0                         34          34
4                  plus block 1200, bit 1, and slice 1300's       49          38
                   first 4 hits
5                  plus slice 1300's last 8, slices 1301 to 1303  49          38
                   and slice 1400's first 4, bit 0
6                  plus slice 1400's last 8 and slices 1401 to    54          38
                   1403, bit 1
8                  block 1500 after a reset, bit 0                4           4
9                  plus block 1600, bit 1                         17          8
final status       slices 2000 and 2001 after the second reset    2           2
                   of the core alone, load refused, bit 0
=================  =============================================  ==========  ===========

The reads after configurations 10 and 11 are not checked: a reset lies
between each and the load before it. Blocks 1700 and 1710 (the ring alone
in reset, bit 0) are checked by their records.

Shadow assertion
----------------

The ECO's constraints give the shadow bit ``eco_shadow_pileup``
(``u_ring.shadow_pileup`` in the RTL) the other shadow bits' crossing bound:
``set_max_delay -ignore_clock_latency`` of one core period (8.51 ns) and no
hold check into ``core_clk``. Its premise is the load handshake. The bench
asserts it (review row R6-02):

- Probes: the 55 bits of ``u_ring.shadow`` and ``shadow_pileup``, ``load_event``
  (the enable of ``configuration_pileup`` and ``u_gate_configuration``),
  ``load_toggle`` and ``acknowledge_synced``. In a netlist: the shadow
  registers' ``Q``, the register that drives ``eco_shadow_pileup`` (or
  ``u_ring/shadow_pileup``), the ``GATE`` pin of
  ``u_ring/u_gate_configuration/u_cell``, and the ``Q`` of ``load_toggle``
  and ``u_sync_ack/stage2``. The probe writer stops where one is missing.
- Sampled at the bench's ``core_clk`` and ``ring_clk`` pins, before any
  register behind them moves.
- Take: at each ``core_clk`` edge with ``load_event`` at 1, all 56 bits read
  the same at that edge and at the 2 edges before it, and none is unknown.
- Hold: from that edge, no bit changes at any ``core_clk`` or ``ring_clk``
  edge until a ``ring_clk`` edge finds ``load_toggle`` equal to
  ``acknowledge_synced``, the first edge that can accept the next load.
- A fall of ``rst_n`` ends a hold; test mode and scan shift, which clock the
  ring from ``core_clk``, are not judged. A run fails when it loads a
  configuration and no load is taken, or no hold closes.
- Window that the RTL gives, seen in every run below: the shortest margin
  is 2 core edges between the first edge that sees a new shadow and the take
  (the load toggle's two synchroniser stages; a load whose word equals the
  shadow shows a longer one), and every hold ends on the third ``ring_clk``
  edge after the take (two for the acknowledge's synchroniser, then the
  first that can accept).
- ``scripts/bench_runs.sh --shadow`` (four-state simulator) and ``--shadow --sim verilator``
  (Verilator 5.046, ``--binary --timing``, as sign-off builds the bench).
  ``make -f eco/src.mk eco-bench`` runs it with the scatter assertion on
  every run; ``ECO_BENCH_SIM=verilator`` builds with Verilator.
- Sign-off's own ``bench`` check runs the bench without ``SHADOW_CHECK``: the
  design check admits no bench that reaches inside ``dut``.

Seen to fail (``make -f eco/src.mk eco-shadow-fault``, ``eco/shadow_fault.sh``,
commit 477909a, 2026-12-24 17:31 UTC): two faulty copies of the patched
``gl_ring.v`` under ``build/eco/shadow_fault``, the committed RTL and patches
untouched; the ``pileup`` run fails on each with the shadow check as its first
error, in both simulators (exit 1 for each run, exit 0 for the target):

- ``sync1``, the load toggle through one flop instead of ``u_sync_load``'s
  two: ``ERROR at 13941.4 ns: shadow check: load taken at core_clk edge 1639,
  1 core edges after the shadow last changed (first seen at edge 1638), at
  least 2 needed`` (8 errors, both simulators alike). No record or
  counter differs: only the assertion sees it.
- ``hold``, ``shadow_pileup`` loaded while the handshake is open
  (``load_accept | handshake_busy``): ``ERROR at 110138.4 ns: shadow check:
  shadow changed shadow_pileup 1 to 0 before core_clk edge 12943, 10 core
  edges after the load taken at edge 12933, with the acknowledge not yet
  back in the ring domain`` (11 errors, both simulators alike). No
  record or counter differs.
- Release 1.1's routed core (no ``shadow_pileup``), ``--shadow``: the probe
  writer stops, ``bench: .../final.v has no register shadow_pileup and 0
  drivers of eco_shadow_pileup`` (exit 1).

Runs at commits 477909a and 5e7e804
-----------------------------------

``build/eco/src`` from ``eco/make_src.sh`` (``eco-src: 34 vector files
generated, equal to the copy's``), 2026-12-24, 17:25 to 17:35 UTC, 3
threads, from the repository's root; ``REL`` is the build folder of
release 1.1's release run. Verdict lines, each ending with its shadow check line, for example
``shadow check: 14 loads taken, each 2 to 8157 core_clk edges after the
shadow's last change (at least 2), the shadow held to ring_clk edge 3 to 3
after the take`` (pileup).

- ``make -f eco/src.mk eco-bench ECO_BENCH_LEVEL=rtl`` (four-state): ``BENCH RUNS
  PASS (rtl)``, 13 of 13 runs; every take 2 core edges or more after the
  shadow's last change, every hold to ring edge 3; pileup 316 scatter writes
  and 14 loads taken; rate 25.746 Mhits/s.
- The same with ``ECO_BENCH_SIM=verilator``: ``BENCH RUNS PASS (rtl)``, 13 of
  13 runs, the same shadow and scatter lines.
- ``scripts/bench_runs.sh --level rtl --runs "short_slices close_phase
  lag_hold close_hold" --scatter --shadow``, four-state and with ``--sim
  verilator``: ``BENCH RUNS PASS (rtl)``, 4 of 4 each.
- ``make -f eco/src.mk eco-bench ECO_BENCH_LEVEL=core-final
  ECO_CORE_FINAL=<trial>/final.v`` (four-state): ``BENCH RUNS PASS
  (core-final)``, 13 of 13 runs with both assertions; pileup ``PASS in 6 s``
  with the same shadow line as the RTL.
- ``make -f eco/src.mk eco-bench-fault
  RELEASE_CORE_FINAL=$REL/signoff/gunnlod_core/layout/final.v``: the pileup
  run fails on release 1.1's routed core, ``ERROR at 184720.0 ns: status read
  back after configuration 4: vetoed_cnt is 38, expected 49``, 326 records
  received of the 295 expected (31 extra, 4 differ); the target exits 0.
  The lines of this run are under Release 1.1's routed core on the current
  vectors, below.
- ``signoff run signoff/gunnlod_core_eco.toml -j 3 --only design,bench --out
  build/so_eco_bench``: ``PASS design 14 of 14 items``, ``PASS bench 19 of
  19 items`` (15 s, 7.57 s of simulation for the 12 runs), ``SIGNOFF
  PARTIAL``.
- The same for ``signoff/gunnlod_eco.toml`` (``--out
  build/so_eco_bench_gunnlod``): ``PASS design 14 of 14 items``, ``PASS bench
  19 of 19 items`` (14 s), ``SIGNOFF PARTIAL``.
- ``signoff run signoff/gunnlod_core_eco.toml -j 3 --only coverage --out
  build/so_eco_cov`` at commit 5e7e804 (17:39 UTC, 33 s): PASS, lines 926 of
  926, branches 386 of 386; lines 100.0% and branches 99.5% by the 12 runs
  alone. At commit 477909a it failed (``ERROR coverage``, ``run cases=cases
  of gunnlod_tb does not pass: BENCH FAIL no +test=NAME given``): the
  configurations' extra bench gave ``+cases=...`` as a plusargs entry of its
  own, which ran as a fourth run; commit 5e7e804 gives it with each run.
- ``--only mutants`` the same way (``--out build/so_eco_mut``, 17:40 to 17:46
  UTC, 326 s): PASS, 28 of 30 caught (93.3%; 2 proved equivalent, 1 set
  aside) and 18 of 20 control mutants (90.0%); survivors 26, 30, 93 and 100,
  as at 7c27ad0.

``<trial>`` is ``build/eco/trial``: the ECO stage's netlist
with R6-01's correction (``eco.log``: ``window_veto[7]: u_coinc/_05358_ stays
on the raw bit for the register's own next state``; 9 spares, 29 nets
touched; 0 DRC markers; 0 unrouted nets; every scene's setup and hold at 0.0
ns or more, ``func_slow`` setup 1.571 ns, ``func_fast`` hold 0.091 ns). No
ECO chip netlist existed, so the chip-final level is not run.

Seen to fail on a bad input: in a scratch copy of the vectors whose
``pileup.exp`` reads ``F 11`` for ``F 12`` (load 11 is taken), the pileup run
on the patched RTL fails: ``read after the refused load of configuration 11:
00000000000000000000000000000000, the word shifted in was
00000000000000000081770096014053`` (the reset snapshot that the taken load
brings out).

Runs of the first revision
--------------------------

Commit 7c27ad0, ``build/eco/src`` from ``eco/make_src.sh``, on 2026-12-24
(16:55 to 16:57 UTC), four-state simulation, 3 threads.
Each command runs in ``build/eco/src``; ``REL`` is the build folder of
release 1.1's release run. The pileup run of this revision
was shorter than the current one: 289 hits, 274 records and 491.8 us, with
no core-alone resets (its ``pileup.exp`` header in the patch of that
commit).

- ``scripts/bench_runs.sh --level rtl --scatter``: PASS, all 13 runs (the
  twelve and pileup), each with the scatter assertion (pileup 289 writes, 3
  to 3 cycles); rate 25.746 Mhits/s.
- ``scripts/bench_runs.sh --level rtl --runs "scanner close_phase lag_hold
  close_hold"``: PASS, 4 runs.
- Release 1.1's RTL, ``scripts/bench_runs.sh --level rtl --rtl
  <rtl> --runs "pileup scanner"``, ``<rtl>`` being the ``rtl`` folder of a
  checkout of release 1.1: pileup FAIL (13 errors),
  scanner PASS.
- The patched RTL's netlist, ``CORE_SYNTH=<netlist>
  scripts/bench_runs.sh --level core-synth --scatter``: PASS, all 13 runs
  with the scatter assertion.
- Release 1.1's synthesized core, ``CORE_SYNTH=$REL/core/synth/gunnlod_core.v
  scripts/bench_runs.sh --level core-synth --runs "pileup scanner"``: pileup
  FAIL (13 errors), scanner PASS.
- Release 1.1's routed core,
  ``CORE_FINAL=$REL/signoff/gunnlod_core/layout/final.v
  scripts/bench_runs.sh --level core-final --runs "pileup scanner"``: pileup
  FAIL (13 errors), scanner PASS.
- Release 1.1's routed chip, the same ``CORE_FINAL`` and
  ``CHIP_FINAL=$REL/signoff/gunnlod/layout/final.v``, ``--level chip-final
  --runs "pileup scanner"``: pileup FAIL (13 errors), scanner PASS.

The patched RTL's netlist is a synthesis of ``build/eco/src/rtl`` for the
bench alone (``make core-synth CORE=build/eco/synth THREADS=3
RTL_FILES="build/eco/src/rtl/gunnlod_core.v build/eco/src/rtl/gl_*.v"``,
29,950 logic cells, 2,184 buffers; release 1.1's: 30,064 and 2,105). It is
not the ECO's netlist, which is made on release 1.1's routed core.

On release 1.1's routed core netlist (``core-final``) the first revision's
pileup run received 299 records of its 274 (0 missing, 25 extra, 4 differ)
and failed on the same four read-backs as the current run below, with the
last record checked at 544,020 ns.

Release 1.1's RTL, its synthesized core and its routed chip fail on the same
lines. Their read-backs after loads 2, 3 and 8 (``pileup_veto`` at 0) equal
the patched RTL's; the ``scanner`` run passes on each.

``make -f eco/src.mk eco-bench-fault
RELEASE_CORE_FINAL=$REL/signoff/gunnlod_core/layout/final.v`` (16:57 UTC)
passes: the pileup run fails there and the target finds the read-back line.

Release 1.1's routed core on the current vectors
-------------------------------------------------

``make -f eco/src.mk eco-bench-fault`` at commit b3b996d (2026-12-25, 02:53
UTC, 9 s), on ``build/signoff/gunnlod_core/layout/final.v`` of the release
1.2 run's build. The pileup run expects 295 records, and release 1.1's
core, which ignores bit 55, sends every vetoed pile-up hit::

    RUN pileup: 316 hits and 0 cut hits offered, 13 configurations, 4 resets, end at 629500.0 ns; 295 records expected (exact order)
    ERROR at 184720.0 ns: status read back after configuration 4: vetoed_cnt is 38, expected 49
    ERROR at 215320.0 ns: status read back after configuration 5: vetoed_cnt is 38, expected 49
    ERROR at 242320.0 ns: status read back after configuration 6: vetoed_cnt is 38, expected 54
    ERROR at 401120.0 ns: status read back after configuration 9: vetoed_cnt is 8, expected 17
    326 of 295 records received, 0 protocol errors
    ERROR at 681720.0 ns: record 128 at 119908.3 ns: expected event fine 105 channel 51 energy 206 pileup 0 group_start 1 (1a4330339), got event fine 100 channel 50 energy 4370 pileup 1 group_start 1 (19032444b)
    ERROR at 681720.0 ns: records: 0 missing, 31 extra, 4 differ
    BENCH FAIL status read back after configuration 4: vetoed_cnt is 38, expected 49 (13 errors)
    bench: core-final pileup FAIL in 8 s

The target passes, since it finds the read-back line.

Sign-off's function checks
--------------------------

``designs/gunnlod_core_eco.json`` and ``designs/gunnlod_eco.json`` are
release 1.1's designs on ``build/eco/src``, each run with
``+cases=build/eco/src/tests/cases``. The configurations are scratch copies
of ``signoff/gunnlod_core.toml`` and ``signoff/gunnlod.toml`` under
``build/eco/signoff/`` with ``design`` and ``name`` changed (``signoff
validate``: "The keys, types and limits are valid").

- With ``+test=pileup`` as a thirteenth run (commit 20afe58): ``FAIL design
  13 of 14 items passed`` on ``fail bench/runs: 13 runs (at most 12)``;
  ``PASS bench 20 of 20 items passed``.
- With ``pileup`` in place of ``scanner`` (commit 7c27ad0), ``signoff run
  build/eco/signoff/gunnlod_core_eco_bench.toml -j 3 --only design,bench
  --out build/so_eco_bench`` and the chip's to ``build/so_eco_bench_gunnlod``:

  ====================  ==============================  ==============================
  level                 design                          bench
  ====================  ==============================  ==============================
  core (Verilator)      PASS, 14 of 14 items            PASS, 19 of 19 items, 6.6 s
                                                        of simulation
  chip (Verilator)      PASS, 14 of 14 items            PASS, 19 of 19 items, 6.4 s
                                                        of simulation
  ====================  ==============================  ==============================

  Both end ``SIGNOFF PARTIAL`` (``--only``), with
  ``bench_sustained_mhits`` 25.746.
- ``--only coverage`` on the core's (``--out build/so_eco_cov``, 34 s):
  PASS, lines 926 of 926, branches 386 of 386 (release 1.1: 916 and 380),
  the patch's new lines and branches included; lines 100.0% and branches
  99.5% by the twelve runs alone.
- ``--only mutants`` on the core's (``--out build/so_eco_mut``, 322 s,
  16:59 to 17:05 UTC): PASS, 28 of 30 caught (93.3%, at least 85%; 2 proved
  equivalent, 1 set aside) and 18 of 20 control mutants (90%, at least 70%).
  Survivors: 26 (``gl_merge.v:359``, ``u_merge.held_hit0`` never reset), 30
  (``gl_slicebuf.v:93``, ``u_sbuf.out_ahead``), 93 (``gl_coinc.v:128``,
  ``leaving_valid`` stuck at 1 in ``header_go``) and 100 (``gl_afifo.v:69``,
  ``u_framer.u_records.wr_full``). The draw covers the patched line: mutant
  92, ``window_veto[7]`` inverted in ``leaving_veto``, is caught by
  ``links``.

Seen to fail on a bad input
---------------------------

- Read-back (commit 7c27ad0, 16:58 UTC): in a scratch copy of
  ``build/eco/src`` whose ``pileup.exp`` reads ``R 6 vetoed_cnt 53`` and adds
  ``R 20 vetoed_cnt 0``, the pileup run on the patched RTL fails: ``status
  read back after configuration 6: vetoed_cnt is 54, expected 53`` and ``96
  of 97 status read-back lines checked``.
- ``eco/make_src.sh`` in a scratch clone of commit 4cc4c12: a hunk of patch
  10 changed so that
  it no longer matches stops with ``eco-src: FAIL:
  eco/patches/10_rtl_pileup_veto.patch does not apply`` (exit 1); one
  expected record of ``pileup.exp`` changed inside patch 20 stops with
  ``eco-src: FAIL: the patched generator's vectors differ from the copy's
  tests/cases`` (exit 1).
- ``make -f eco/src.mk eco-bench ECO_BENCH_LEVEL=core-final`` with no ECO
  netlist yet: ``bench: missing .../build/eco/core/final.v``, ``BENCH RUNS
  FAIL: missing inputs``.

The ECO's netlists
------------------

Once the ECO stage has written its netlists, from the repository's root::

    make -f eco/src.mk eco-bench ECO_BENCH_LEVEL=core-final ECO_CORE_FINAL=build/eco/core/final.v
    make -f eco/src.mk eco-bench ECO_BENCH_LEVEL=chip-final ECO_CORE_FINAL=build/eco/core/final.v \
        ECO_CHIP_FINAL=build/eco/chip/final.v

or, for the pileup run alone::

    eco/make_src.sh
    top=$PWD; cd build/eco/src && CORE_FINAL=$top/build/eco/core/final.v THREADS=3 \
        scripts/bench_runs.sh --level core-final --runs pileup --scatter --out $top/build/eco/bench/core-final

Each must end ``BENCH RUNS PASS``. The ECO's sign-off configurations take
``designs/gunnlod_core_eco.json`` and ``designs/gunnlod_eco.json``; their
``[[extra_bench]]`` files and plusargs need ``build/eco/src`` and
``+cases=build/eco/src/tests/cases`` as well.
