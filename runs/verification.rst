Verification runs
=================

The function checks of both levels' whole sign-off runs (commits 85700c6 and
966de41) read as follows. The bench has twelve runs, 4.1 s of simulation at
the chip and 5.3 s at the core against the 40 s allowed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - Chip bench
     - 100%
     - 99.2%
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - Core, in the chip's bench
     - 100%
     - 99.2%
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)

One exclusion stands: the scatter-latency violation count in ``gl_banks``
steps only on a write over 4 cycles, which the fixed 3-cycle write pipe never
makes, and every run checks that it reads 0.

Uncovered branches
------------------

``signoff run signoff/gunnlod.toml --only function`` on an export of commit
ff47d23 covers 916 of 916 lines and 378 of 380 branches (99.47%), and the
core's run on the same export the same. The ``ring`` run now covers
``gl_banks.v:285``, and two branches of ``gl_merge`` stay uncovered.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Branch
     - State
     - Run or reason
   * - ``gl_banks.v:285``, a status clear in the cycle a write lands
     - Covered
     - The ``ring`` run ends with a load carrying ``clear_status`` inside 14
       bank writes on consecutive core cycles: ``core_clk`` stops for 600 ns
       while both links fill their FIFOs, and the merge then writes one hit
       a cycle from 50 ns before the load edge. The clear lands in the cycle
       of the eleventh write. ``lat_max`` reads 3 after the clear, as the
       interface description states, and every counter is checked.
   * - ``gl_merge.v:536``, a close held for want of a close-queue entry
     - Uncovered
     - A scratch run reached it and was not kept: ``host_clk`` stopped, a
       first slice of 20 hits, then slices of 2 hits two coarse times apart
       and two idle flushes. The close queue held 8 entries and the merge
       held a close for 91,418 cycles. Two of the model's four timing
       variants drop 2 more hits busy in that case, so the generator
       rejects it. The model does not yet hold the scanner window (8), the
       output FIFO (8), the descriptor queue (4) and the close queue (8) at
       their RTL depths, and it has no bound on the close queue.
   * - ``gl_merge.v:495``, the lag timer at 65,535 cycles with a close
       pending
     - Uncovered
     - The timer saturates only while a close is held with a link past the
       base. In the scratch run above the close was held and no link was
       past the base. Filling the queue took every ring position, so no hit
       could pass the base while the close waited. That reading is not
       proved.

The ``ring`` run covers the clear but does not tell a wrong value in that
branch, because the writes after the clear's cycle set ``lat_max`` to 3 as
well. A clear on the last write of a run needs the model to place each
write's landing to the cycle.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Lines and branches
     - Mutants
     - Control mutants
   * - Chip
     - 100%, 99.47%
     - 30 of 30 (100%)
     - 18 of 20 (90%)
   * - Core
     - 100%, 99.47%
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)

The figures come from the function checks above (chip and core, export of
ff47d23). Each survivor that was read as equivalent is a patch of the RTL in
the mutant-proof folder under ``tools/``, proved against the RTL by ``make mutant-proofs``
(mode reset, registers free, from ``rst_n`` held low). A name without a
suffix proves the mutated unit alone with every input free. A name ending in
``_core`` proves the whole core with ``scan_en`` and ``test_mode`` held at 0.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Mutant
     - State
     - Run or proof
   * - chip 13, ``rst_n`` stuck at 1 at the bypass mux of the link 1 reset
       synchroniser
     - Caught
     - The ``reset`` run enters test mode with the chip idle and
       ``core_clk`` low, pulses ``rst_n`` for 34 ns from half a core cycle
       after a link 1 frame beat, and leaves test mode with ``core_clk``
       high. The pulse clears every domain, so the hit is lost. The mutant
       completes it: 2 extra records (slice A80), ``forced_cnt`` 2 against 1.
   * - chip 90, ``flush_emit`` stuck at 0 for ``close_flags``
     - Survives, undecided
     - ``chip90``: ``close_flags`` differs at ``gl_merge``'s outputs (exit 1,
       3 s). ``chip90_core``: undecided, exit 2 after 976 s (2 threads) and
       after 1,624 s (1 thread, 2,400 s budget).
   * - chip 107, ``idle_fire`` without ``~close_fire``
     - Survives
     - The mutant starts the idle flush in the cycle of a close instead of
       the next one, which closes the same slices with the same flags. An
       output differs only when a hit enters the merge register in the
       cycle after that close. The link FIFO's pointer synchroniser sets
       that cycle, and the model places it only within its timing variants.
   * - core 26, ``held_hit0`` without reset
     - Survives, undecided
     - ``core26``: ``inc_fine`` differs at ``gl_merge``'s outputs (exit 1,
       8 s). ``core26_core``: undecided, exit 2 after 984 s (2 threads) and
       after 1,584 s (1 thread, 2,400 s budget).
   * - core 30, bit 0 of ``issue_ptr - out_ptr`` stuck at 1 in
       ``out_ahead``
     - Survives, undecided
     - ``core30``: ``desc_ready`` differs at ``gl_slicebuf``'s outputs with
       free descriptor inputs (exit 1, 5 s). ``core30_core``: undecided,
       exit 2 after 991 s (2 threads) and after 1,653 s (1 thread).
   * - core 92, ``leaving_valid`` stuck at 1 in ``header_go``
     - Proved equivalent
     - ``core92``: exit 0 after 3 s, "EQUIVALENT (exit 0): the Lean checker
       accepted the certificate of mode reset, with registers free". The
       term serves no function (review item R3-09a).
   * - core 99, ``write_ready`` of ``u_records`` stuck at 1
     - Proved equivalent
     - ``core99_core``: exit 0 after 368 s, "EQUIVALENT (exit 0) ...
       assuming inputs held at constants: scan_en=0, test_mode=0". The
       record register that writes the FIFO is cleared by the same reset,
       so no write comes in the first cycle after it (review item R3-09b).
   * - core 107, ``settle_array`` stuck at 0 in a gated offset array's
       settle compare
     - Caught
     - The ``drops`` run catches it since commit 1604246, whose full-rate
       stream runs link 1 150 to 170 ns behind: 2 records differ from
       slice 82A.

A proof fails on a real difference: ``make mutant-proofs MUTANT_PROOFS="core92
chip90"`` proves ``core92`` and ends with "mutant-proofs: not proved:
chip90", exit 1 from the recipe. The ``mode`` line fails when it is
malformed: ``mode 495162.6 2 0`` in a copy of the ``reset`` vectors stops the
bench with "line 484 unparsed", and the model refuses a hit sent inside a
test-mode span ("hit at 495362 inside test mode").

The twelve runs simulate 4,749 us at the chip. In the chip's function check
they took 6.6 s of simulation, run beside two equivalence jobs, against the
40 s allowed (4.1 s before on an idle machine).

Resets and test mode
--------------------

Release sweeps
~~~~~~~~~~~~~~

The ``domain_resets`` run opens with 36 releases of one domain alone. In each,
``rst_n`` is low for 13 ns (the specification's minimum) or 400 ns in turn,
the domain's clock stays stopped past the release, and the other clocks run
while both links send hits. The model gives every outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Sweep
     - Points
     - Placement of the release
     - Outcome checked
   * - Core alone, link FIFO
     - 16
     - the core leaves reset in each 5 ns of link 0's 80 ns hit; link 1
       runs 40 ns behind on its own phase
     - a hit written before the third link edge after the core's release is
       lost without a count; later hits are sorted and sent
   * - Core alone, load
     - 12
     - a load on the 1st, 2nd, 3rd or 4th ``ring_clk`` edge after the core's
       release, which falls early (3 to 14 ns), mid (42 to 55 ns) or late
       (83 to 98 ns) in the ring period
     - loads on the 1st and 2nd edges refused (6), on the 3rd and 4th taken;
       one slice after each shows which windows hold
   * - Ring alone
     - 8
     - the ring leaves reset in each eighth of the core period (0.5 to
       7.9 ns after a core edge); its first shift on the 3rd or 4th edge
       after its clock restarts
     - every load taken, ``ring_out`` 0 through the first shift, hits sent
       under the default windows meanwhile

``signoff run signoff/gunnlod.toml --only design,bench`` and the same for
``signoff/gunnlod_core.toml`` at commit 2bd335c: 12 runs pass at both levels.
``domain_resets`` offers 1,843 hits with 43 resets and 24 configurations, and
expects 779 records; it simulates 728 us in 0.99 s. All runs take 4.3 s of
RTL simulation at the chip and 5.8 s at the core, against 40 s. On the
core's synthesized and final netlists (the build of 03:10),
``signoff run signoff/gunnlod_core.toml --only gatesim`` at the same commit
passes every run from three random starts and from all ones (24 of 24 items,
354 s); ``domain_resets`` takes 10 to 13 s on the synthesized netlist and
137 to 140 s on the final one. ``signoff run signoff/gunnlod.toml --only
mutants`` at the same commit catches 30 of 30 mutants and 18 of 20 in
control logic; the survivors are chip 90 and 107, as listed above.

The sweep fails on a wrong release. Two copies of the RTL in a scratch
folder, built with the bench's own command and never committed:

- the ring's ``core_alive`` flag after one stage instead of two: 51 records
  missing and 44 extra, from slice 758, where a load on the 2nd ring edge
  after the core's release was taken;
- the link FIFO's ``read_alive`` flag after one stage: slices 71C, 720, 738
  and 73C carry 8 hits against 7, one hit taken an edge early.

Reset length
~~~~~~~~~~~~

The specification derives 13 ns in functional use and 35 ns in test mode
(Reset, Minimum reset length). The bench holds ``rst_n`` low for 400 ns in
the ``reset`` and ``domain_resets`` runs and for 13 ns in half of the
release sweeps, which meets 13 ns. The ``reset`` run's test-mode pulse was
9 ns when the derivation was written, under the test-mode minimum; the
simulation has no delays, so it passed there. The run took 34 ns from
commit 641ffe5, and takes 40 ns, one shift cycle, once the minimum became
35 ns with the tester's 0 to 10 ns input budget.

Scan flush through the pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-flush-chip`` writes the chip's netlist from ``build/chip/final.odb``
and shifts every chain from the chip's link pins to its output pins, through
the kit's pad models and the core's final netlist. At commits 86efb05 and
c5fa12a, the second on a rebuilt core: 8 of 8 chains pass, 880 or 881 flops a chain, 945
or 946 bits checked on each. A copy of the chip's netlist with the pads of
``lk0_d[1]`` and ``lk0_d[2]`` swapped fails chains 1 and 2 with 48 wrong bits
each (6 passed, 2 failed, exit 1).

Scan capture
~~~~~~~~~~~~

``make scan-capture`` traces the 8 chains through the core's final netlist
(buffers, inverter pairs and lockup latches between flops) and holds their
entries, lengths and tails to the stitch report and the ``out_d`` muxes. It
shifts a random pattern (seed 1) into every chain, gives one rising edge of
``core_clk`` with ``test_mode = 1``, ``scan_en = 0`` and every data input at 0,
and shifts out. The RTL takes the same state straight into its registers,
with no shift, gets one ``core_clk`` edge under the same pins, and gives the
expected next state. The check compares each bit shifted out at ``out_d[k]``
with the RTL register that the flop at that chain position implements. Twelve
registers that reset to 1 sit in reset-to-0 flops that hold the complement,
and are compared inverted.

At commits 86efb05 and c5fa12a, the second on a rebuilt core, with the same
figures: 8 of 8 chains pass. 6,713 bits are compared and 1,496 of
them differ from the loaded bit, so the capture changed them. 333 bits are not
compared because the RTL leaves them unknown: 144 capture flops of three banks
that were never written, 180 histogram counter bits whose counter's bit 9 has
no flop in the netlist, and 9 bits of ``u_sort.settle_next``.

The check fails on a bad input:

- one predicted bit inverted (``--flip 4:100``): chain 4 fails, exit 1;
- a netlist copy with the D inputs of ``u_merge.forced_cnt[11]`` and
  ``u_merge.jump_cnt[0]`` swapped: chain 4 fails with 2 wrong bits. The
  first swap tried, of ``lag_timer[0]`` and ``lag_timer[1]``, passed, since
  this pattern gives both bits the same next value.

Its limits: one pattern finds only the faults that it excites; bits that the
RTL leaves unknown are not compared; an RTL condition that is unknown takes
its else branch, which can predict a known value that the netlist does not
share. The capture runs on the final netlist of the core alone, not through
the pads.

Scatter-latency assertion
-------------------------

The testbench asserts the scatter latency at the bank SRAM pins. Every write
that the merge stage sends to a bank must reach that bank's macro pins
(``A_MEN`` and ``A_WEN`` high, with the same ``A_ADDR`` and ``A_DIN``) within
4 core_clk cycles of the merge register, in every run. The check works in
every cycle, so a reset or a status clear cannot hide an early violation. The
chip's own monitor (``lat_max``, ``lat_viol``) is still read over the ring at
the end of each run, as a status check.

The observation point upstream is the station register (``wr_valid``,
``wr_bank``, ``wr_addr`` and ``wr_data`` in ``gl_merge``, 60 flip-flops). The
merge register can hold a hit for several cycles before its judgement, and a
far-ahead hit is judged from a held register, so the merge register's load
does not mark the hit's start. The station loads at the end of the cycle in
which the hit is judged. A write seen at the station after edge S therefore
left the merge register at edge S - 1, and its SRAM edge W must satisfy
W - S <= 3. The design's pipe gives W - S = 2, which is 3 cycles from the
merge register.

The station registers and the SRAMs keep their names through synthesis and
layout (``u_merge/wr_valid$_DFF_PN0_``, ``u_banks/u_bank0/u_mem`` and so on).
``scripts/bench_runs.sh --scatter`` writes the connections for the RTL or
finds them in the core's netlist, and fails when a register or an SRAM is
missing. The assertion is compiled only with ``SCATTER_CHECK`` defined.
Sign-off's function checks therefore run without it, for two reasons. The
design check refuses a bench that names anything inside ``dut``, and the
gate-level runs flatten each netlist and rename its nets. Run
``make bench-scatter`` to check the RTL and the four netlists.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 14 8 8

   * - Level
     - Design
     - Runs passed
     - Writes checked
     - Latency (cycles)
     - Time (s)
   * - ``rtl``
     - RTL
     - 12 of 12
     - 7,260
     - 3
     - 23
   * - ``core-synth``
     - synthesized core in the RTL pad ring
     - 12 of 12
     - 7,260
     - 3
     - 20
   * - ``core-final``
     - final core netlist in the RTL pad ring
     - 12 of 12
     - 7,260
     - 3
     - 43
   * - ``chip-synth``
     - synthesized chip around the synthesized core
     - 12 of 12
     - 7,260
     - 3
     - 20
   * - ``chip-final``
     - final chip netlist around the final core
     - 12 of 12
     - 7,260
     - 3
     - 47

These figures come from ``make bench-scatter`` on commit 056decf, whose
``reset`` run includes a span in test mode, with the netlists of
``build/core/synth``, ``build/chip/synth`` and the last whole sign-off runs of
both levels. On commit 8547fa7 the same target also passed 60 of 60 runs.

``make bench-scatter-fault`` shows the assertion at its bound and over it. A
force at bank 2's SRAM pins holds each of its writes back, while its reads
pass at their own time:

- Writes 1 cycle late (``--delay-bank 2 --delay-cycles 1``): the run passes,
  with writes of 3 and 4 cycles. The bound of 4 cycles is inclusive.
- Writes 2 cycles late (``--delay-bank 2 --delay-cycles 2``): the run fails.
  The first failure line is at 2,184.8 ns:
  ``scatter check: station write to bank 2 at 00 of fa16c17411a0 after edge
  255 not at its SRAM pins within 4 cycles of the merge register``.

In both runs the chip's monitor read ``lat_max`` 3 and ``lat_viol`` 0, since it
measures at the bank input register, ahead of the pins. The connection
script was seen to fail on a core netlist with one station register renamed
(``holds 47 of the 48 station registers wr_data``, exit 1).

Limits of the check:

- It counts the edges of the testbench's ``core_clk``. In a simulation without
  delays the SRAM clock pins switch on the same edges. Clock insertion is
  left to timing.
- Writes are matched by bank, address and data. Two waiting writes with the
  same bank, address and data cannot be told apart.
- It judges only while ``rst_n`` is high, ``test_mode`` is 0 and ``scan_en`` is 0.
- Banks 1, 3, 5 and 7 take writes only in the ``capacity`` run, whose slices
  hold more than 256 hits.
- It is not part of CI. ``make bench-scatter`` needs the netlists of the
  last whole sign-off runs.

Throughput
----------

The ``rate`` run carries the throughput figure. The testbench runs both link
clocks at 9.709 ns (``+link_period_ns=9.709``, 3% fast) and offers each hit
at 0.9709 of its stimulus time, so both links stay back to back and offer
25.749 Mhits/s together. Its 1,800 hits fall in slices of 10, with
neighbours and no guard hits, so every hit must leave as an event. The
figure is the least-squares slope of the hits delivered before each slice
header against the header's arrival at the output pins, over the headers of
the 11th slice received to the 11th before the last, printed to
0.001 Mhits/s. A header's arrival moves by up to 18.5 ns (one ``core_clk``
and one ``host_clk`` period) with the clocks' phases, 0.03% of the window.

Losses are a separate check in the same run: the events sent must equal the
hits offered and every drop counter must read 0, or the run fails and prints
no figure. The ``workload`` and ``short_slices`` runs offer exactly
25 Mhits/s, check their delivered rate against 99.8% of the offered rate,
and print no figure. The ``workload`` run stays the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Run
     - Window
     - Delivered (Mhits/s)
     - Offered (Mhits/s)
   * - ``rate``
     - slices 10 to 168 of 180, 1,590 hits in 61.76 us; span 25.745, slope
       of 160 headers 25.746; 0 of 1,800 hits lost
     - 25.746
     - 25.749
   * - ``workload``
     - slices 10 to 188 of 200, 1,790 hits in 71.61 us; span 24.997, slope
       of 180 headers 24.998
     - 24.998
     - 25.000
   * - ``short_slices``
     - slices 10 to 288 of 300, 837 hits in 33.48 us; span 25.000, slope
       of 280 headers 25.000
     - 25.000
     - 25.000

Runs on commit b26d977, with the layouts of the release flow in the build
folder:

- ``make bench-rate RATE_LEVELS="rtl core-synth core-final chip-synth
  chip-final"``: the rate run passes on the RTL and the four netlists,
  25.746 Mhits/s on each, 0 of 1,800 hits lost.
- ``make bench-scatter``: the twelve runs of design.json pass on the five
  levels, the rate run with every write 3 cycles from the merge register.
- The rate run at NBINS 16, 32, 36 and 48 (RTL and vectors at the same
  NBINS, as in the NBINS sweep): 25.747, 25.747, 25.746 and 25.747 Mhits/s,
  no busy drops.
- ``signoff run signoff/gunnlod.toml --only function``: design, bench,
  coverage, mutants and gatesim pass; ``bench_sustained_mhits`` 25.746;
  lines 100%, branches 99.47%, mutants 100%, control 90%. The rate run
  passes on the synthesized and final chip netlists from three random
  starts and from all ones.
- ``signoff run signoff/gunnlod_core.toml --only function``: the same five
  checks pass; lines 100%, branches 99.47%, mutants 93.3%, control 90%, the
  survivors those of the release run (26, 30, 92, 99).
- ``signoff run signoff/gunnlod.toml --only bench,placement,goals``: goal
  ``bench_sustained_mhits`` 25.746 (at least 25) passes.
- ``signoff run ... --only bench --record`` at both levels renewed
  ``bench_sustained_mhits`` in the sign-off record from 25 to 25.746.

The rate run takes the place of ``short_slices`` among sign-off's twelve
runs, the most that the design check allows (13 runs fail it:
``bench/runs: 13 runs (at most 12)``). The ``drops`` run plays the
short-slice stream three times with link 1 delayed, and the NBINS sweep runs
``short_slices`` at every NBINS. Coverage and mutant scores at both levels
equal those of the release run.

Checks seen to fail:

- ``make bench-rate-fault`` offers 31.25 Mhits/s on link clocks of 8.0 ns,
  past the output link's 30.3 Mhits/s for slices of 10 hits (1.1 records a
  hit at 33.3 Mrecords/s). The run fails on its loss check and prints no
  figure: ``loss: 20 of 1800 hits lost, 20 counted drops, in a rate run``.
  The delivered rate there reads 30.279 Mhits/s. In sign-off
  (``--only bench,placement,goals`` with the run's plusarg at 8.0 in a
  scratch design.json) the bench check fails on that run and the goal
  errors: ``this run measured no figure bench_sustained_mhits``.
- The rate run at the links' own 10.0 ns (the plusarg at 10.0 in a scratch
  design.json) offers 25.000 Mhits/s and delivers 24.998. Sign-off's goal
  then fails: ``fail bench_sustained_mhits: 24.998 (at least 25)``.

The figure used to be 25 x (events sent + hits vetoed) / hits offered, a ratio
of counts. It read 25.0 for any run that lost no hit, however slowly the
output drained. A scratch run of ``workload`` with ``host_clk`` at 12.5 ns
(a ``hostclk 0 12.5`` line, vectors through ``+cases=``) shows the difference.
No hit is lost and every record matches, so the old figure reads 25.000. The
measured rate reads 24.896, and the run fails:
``throughput: 24.896 Mhits/s sustained at the output pins, 25.000 Mhits/s
offered``. With ``host_clk`` at 13 ns or slower, the chip drops hits as busy
and the record compare fails as well.

``make bench-nbins`` runs the ``workload``, ``short_slices`` and ``rate``
cases at NBINS 16, 32, 36 and 48, with the vectors generated at the same
NBINS. In the committed sweep record, made before the ``rate`` case, every
run passes at 24.990 to 25.000 Mhits/s, with no busy drops and 3-cycle
writes. The figures are in the NBINS
sweep record (Throughput against NBINS). The sweep depends on the RTL and the
vectors having the same NBINS. The RTL at NBINS 16 with the vectors of NBINS
48 fails both runs, because events of one bin leave in another order
(``workload``: ``expected records 13 to 13 missing``).
