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
                               counter at each load
``model/gen_cases.py``         case ``pileup``; ``R`` lines for a case that reads its status back
``tb/gunnlod_tb.sv``           ``R K FIELD VALUE`` lines: after the load of configuration K the
                               bench shifts the ring's 128 bits out and checks each field; it
                               fails when a line is never checked
``tests/cases/pileup.*``       vectors of the new run (289 hits, 274 records, 491.8 us)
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
final status       blocks 1700 and 1710 after a reset of the      6           6
                   ring alone (``ring_clk`` stopped 15.6 us),
                   bit 0
=================  =============================================  ==========  ===========

Runs
----

Commit 7c27ad0, ``build/eco/src`` from ``eco/make_src.sh``, on 2026-12-24
(16:55 to 16:57 UTC), four-state simulation (``poppy sim``), 3 threads.
Each command runs in ``build/eco/src``; ``REL`` is release 1.1's build,
``/var/cache/gunnlod/release11b/build``.

- ``scripts/bench_runs.sh --level rtl --scatter``: PASS, all 13 runs (the
  twelve and pileup), each with the scatter assertion (pileup 289 writes, 3
  to 3 cycles); rate 25.746 Mhits/s.
- ``scripts/bench_runs.sh --level rtl --runs "scanner close_phase lag_hold
  close_hold"``: PASS, 4 runs.
- Release 1.1's RTL, ``scripts/bench_runs.sh --level rtl --rtl
  /work/wt_bench/rtl --runs "pileup scanner"``: pileup FAIL (13 errors),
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

Release 1.1's routed core netlist (``core-final``, the netlist that
``scripts/bench_runs.sh`` takes at that level), the pileup run::

    bench: core-final pileup FAIL in 4 s
    ERROR at 184720.0 ns: status read back after configuration 4: vetoed_cnt is 38, expected 49
    ERROR at 215320.0 ns: status read back after configuration 5: vetoed_cnt is 38, expected 49
    ERROR at 242320.0 ns: status read back after configuration 6: vetoed_cnt is 38, expected 54
    ERROR at 401120.0 ns: status read back after configuration 9: vetoed_cnt is 8, expected 17
    299 of 274 records received, 0 protocol errors
    ERROR at 544020.0 ns: 1 extra records from 115358.3 ns, from event fine 100 channel 40 energy 13088 pileup 1 group_start 1 (19028cc83)
    ERROR at 544020.0 ns: record 128 at 119908.3 ns: expected event fine 105 channel 51 energy 206 pileup 0 group_start 1 (1a4330339), got event fine 100 channel 50 energy 4370 pileup 1 group_start 1 (19032444b)
    ERROR at 544020.0 ns: record 133 at 133098.3 ns: expected event fine 110 channel 62 energy 13558 pileup 0 group_start 1 (1b83ed3d9), got event fine 105 channel 61 energy 11663 pileup 1 group_start 0 (1a43db63e)
    ERROR at 544020.0 ns: records: 0 missing, 25 extra, 4 differ
    BENCH FAIL status read back after configuration 4: vetoed_cnt is 38, expected 49 (13 errors)
    BENCH RUNS FAIL (core-final)

Release 1.1's RTL, its synthesized core and its routed chip fail on the same
lines. Their read-backs after loads 2, 3 and 8 (``pileup_veto`` at 0) equal
the patched RTL's; the ``scanner`` run passes on each.

``make -f eco/src.mk eco-bench-fault
RELEASE_CORE_FINAL=$REL/signoff/gunnlod_core/layout/final.v`` (16:57 UTC)
passes: the pileup run fails there and the target finds the read-back line.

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
