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

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Branch
     - Case that would reach it
   * - ``gl_banks.v:285``
     - a status clear in the cycle a write lands; the ring run keeps hits
       away from loads because load timing is timing-dependent
   * - ``gl_merge.v:495``
     - the lag timer reaching 65,535 cycles (558 us) with a close pending
   * - ``gl_merge.v:536``
     - the sort's close queue full: 8 or more closes or flush tokens behind
       a stalled output; the model has no back-pressure on that queue

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - chip 13, ``gl_rstsync.v:26`` bypass input
     - needs a run in test mode that pulses ``rst_n`` with link 1 running;
       every run has ``test_mode = 0``
   * - chip 90, ``flush_emit`` stuck at 0
     - changes only a flush token's flags, which reach no output
   * - chip 107 and core 107
     - need a lag close in the exact cycle the idle timer runs out (chip), or
       a gated offset array's settle compare (core); both cycles are
       timing-dependent by the specification
   * - core 26, ``held_hit0`` without reset
     - the register is read only while its reset valid bit is set
   * - core 30, ``issue_ptr - out_ptr == 7``
     - cannot occur with a 4-entry descriptor queue
   * - core 92, ``leaving_valid`` stuck at 1 in ``header_go``
     - ``window_first[7]`` is set only together with ``window_valid[7]``
   * - core 99, output FIFO ``write_ready`` stuck at 1
     - matters only for a write in the first core cycle after reset, when
       the scanner has nothing to write

None of these readings was proved; they are the reasons no further run was
added.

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

The ``workload`` and ``short_slices`` runs offer both links back to back at
25 Mhits/s, and each prints ``FIGURE sustained_mhits``. The figure is measured
at the output pins. The window runs from the header of the 11th slice
received to the header of the 11th slice before the last, so that the fill
and the last closes (by the lag and idle timers) stay out. Its hits are the
header hit counts of the slices that start inside the window, and its time
is the span between the two headers' arrival at the testbench. The figure is
the least-squares slope of the hits delivered before each header against the
header's arrival, over every header of the window, and is printed to
0.01 Mhits/s: a header's arrival moves by up to one ``core_clk`` and one
``host_clk`` period (18.5 ns) with the clocks' phases, 0.026% of the
workload's window. The log line gives the span rate and the slope to three
decimals. The offered rate is taken from the stimulus times of all hits. A
run fails when the sustained rate is below 99.8% of the offered rate. Losses are checked
separately: the drop counters must match the model, and every offered hit
must be sent, vetoed or counted as dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Run
     - Window
     - Sustained (Mhits/s)
     - Offered (Mhits/s)
   * - ``workload``
     - slices 10 to 188 of 200, 1,790 hits in 71.61 us; span 24.997, slope
       of 180 headers 24.998
     - 25.00
     - 25.000
   * - ``short_slices``
     - slices 10 to 288 of 300, 837 hits in 33.48 us; span 25.000, slope
       of 280 headers 25.000
     - 25.00
     - 25.000

The figures are the same on the RTL and on the four netlists
(``make bench-scatter``). Sign-off's chip and core function checks on commit
8547fa7 read ``bench_sustained_mhits`` 24.997.

The figure used to be 25 x (events sent + hits vetoed) / hits offered, a ratio
of counts. It read 25.0 for any run that lost no hit, however slowly the
output drained. A scratch run of ``workload`` with ``host_clk`` at 12.5 ns
(a ``hostclk 0 12.5`` line, vectors through ``+cases=``) shows the difference.
No hit is lost and every record matches, so the old figure reads 25.000. The
new figure reads 24.896, and the run fails:
``throughput: 24.896 Mhits/s sustained at the output pins, 25.000 Mhits/s
offered``. With ``host_clk`` at 13 ns or slower, the chip drops hits as busy
and the record compare fails as well.

``make bench-nbins`` runs both cases at NBINS 16, 32, 36 and 48, with the
vectors generated at the same NBINS. Every run passes, at 24.990 to 25.000
Mhits/s, with no busy drops and 3-cycle writes. The figures are in the NBINS
sweep record (Throughput against NBINS). The sweep depends on the RTL and the
vectors having the same NBINS. The RTL at NBINS 16 with the vectors of NBINS
48 fails both runs, because events of one bin leave in another order
(``workload``: ``expected records 13 to 13 missing``).
