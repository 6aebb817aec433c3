Throughput at the envelope
==========================

Runs of 2026-12-24 on the RTL (four-state simulator, 1 thread), commit 4f1be98.

Conditions of the two rate runs
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Condition
     - ``rate`` (``make bench-rate``)
     - ``rate_envelope`` (``make bench-rate-envelope``)
   * - Link clocks
     - 9.709 ns (103.0 MHz, 3% fast), ``+link_period_ns=9.709``; each hit
       offered at 0.9709 of its stimulus time
     - 10.0 ns (100 MHz), the requirements' figure
   * - Offered rate
     - 25.749 Mhits/s, both links back to back
     - 25.000 Mhits/s, both links back to back, link 1 40 ns behind link 0
   * - Slices
     - 10 hits, 400 ns stimulus time; 180 slices
     - 3 hits, 120 ns; 600 slices
   * - Output link load
     - 11 records a slice, one slice every 388.4 ns (85.0% of its
       33.3 Mrecords/s)
     - 4 records in 120 ns, exactly its capacity
   * - Hits
     - 1,800, neighbours (15%), no guard hits, through the coarse-time wrap
     - 1,800, neighbours (15%), no guard hits, through the coarse-time wrap
   * - Judged by
     - records against the model; every drop counter 0 and events equal to
       hits offered; slope of the headers' count fields against their
       arrival (``sustained_mhits``)
     - records against the model; every drop counter 0 and events equal to
       hits offered; events counted one by one at the output pins between
       the window's first and last headers, over the time between them
       (``envelope_mhits``); fails below 99.8% of the offered rate

Both runs take the steady window of the bench: from the header of the 11th
slice received to the header of the 11th before the last.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Command
     - Offered (Mhits/s)
     - Delivered (Mhits/s)
     - Lost
     - Window
   * - ``make bench-rate``
     - 25.749
     - 25.746 (slope of 160 headers)
     - 0 of 1,800
     - slices 10 to 168 of 180, 6,648.3 to 68,408.3 ns
   * - ``make bench-rate-envelope``
     - 25.000
     - 25.000 (1,737 events at the pins in 69,480.0 ns)
     - 0 of 1,800
     - headers of slices 10 and 589 of 600, 3,738.3 to 73,218.3 ns
   * - ``make bench-rate-envelope-fault`` (same stream, link clocks 9.709 ns)
     - 25.749
     - 24.809 (1,685 events at the pins in 67,920.0 ns)
     - 52 of 1,800, all busy drops (``busy_cnt`` 52)
     - headers of slices 10 and 589 of 600, 3,688.3 to 71,608.3 ns

- ``rate_envelope``: the 1,737 events counted at the pins equal the sum of
  the window's header count fields; the header slope reads 25.000 Mhits/s
  as well. ``bench: rtl rate_envelope PASS in 1 s``.
- ``bench-rate-envelope-fault`` is the check's run on a bad input: the run
  fails (``BENCH RUNS FAIL (rtl)``, 13 errors; first record 640, slice F14
  with 2 hits against 3), its loss check reads ``loss: 52 of 1800 hits
  lost, 52 counted drops``, and the target passes only because the run
  failed.
- No margin stands at 3-hit slices: the output link is full at 25.0 Mhits/s,
  and 3% over it the sort's ring positions are still busy when their next
  hits come. The margin of the ``rate`` run (25.749 Mhits/s) holds for
  slices of 10 hits, where the output link carries 30.3 Mhits/s.
- 25.000 Mhits/s at the envelope meets the requirement (25 Mhits/s
  sustained); no pending row.

The existing runs are unchanged
-------------------------------

- ``model/gen_cases.py`` at 4f1be98 writes the 32 vector files of the
  sixteen earlier runs byte for byte as committed (``cmp`` of each), and
  the two files of ``rate_envelope``.
- ``make bench-rate``: ``FIGURE sustained_mhits 25.746`` at e902ec4 (the
  bench before the new run, from ``git archive``) and at 4f1be98.
- ``scripts/bench_runs.sh --level rtl``: the twelve runs pass
  (``BENCH RUNS PASS (rtl)``).
- ``signoff run signoff/gunnlod.toml --only design,bench --out
  build/so_chip_bench`` (Verilator): design 14 of 14, bench 19 of 19,
  ``bench_sustained_mhits=25.746``.
