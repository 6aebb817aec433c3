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
