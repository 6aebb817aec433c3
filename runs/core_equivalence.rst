Core equivalence and scan flush
===============================

The placed core, with its scan chains stitched, is proved equal to the RTL
by ``make core-equivalence``, and the synthesized core by ``make
core-equivalence-synth``. Both proofs hold ``scan_en`` and ``test_mode`` at
0, so the scan-out muxes pass the functional ``out_d[7:0]`` and every scan
flop takes D. The scan path that they leave out is checked by ``make
core-scan-flush``.

Scan flush
----------

The check shifts a pattern through every scan chain of the placed netlist in
the simulator, with ``test_mode`` = 1, ``scan_en`` = 1 and ``core_clk`` at
40 ns. The cell models are written by synthesis from the slow Liberty view,
the clock gate has a model of its own beside the scan testbench, and the
SRAMs use the PDK's models. Each chain's length is read from the stitch
report, and the lengths must add up to the netlist's scan flops.

Every chain is filled with zeros, then takes a marker bit and 64 bits of
0011 0101, rotated by the chain's number. Each chain must show the marker at
``out_d[k]`` after exactly its length in cycles, then the pattern. A wrong or
unknown bit, or a chain that is missing from the report, fails the run. You
can run it on another layout stage by setting ``FLUSH_DB`` and
``FLUSH_REPORT``.

Results
-------

These runs used 4 threads, at ``NBINS`` = 36, with 7,046 scan flops in
chains of 880 and 881.

============================  ===========  ==========  ======================
Run                           Netlist      Time (s)    Result
============================  ===========  ==========  ======================
``core-equivalence``          placed       5           equivalent
``core-equivalence-synth``    synthesized  6           equivalent
one gate changed              placed       30          not equivalent, exit 1
``core-scan-flush``           placed       2           8 of 8 chains pass
one chain broken              placed       2           chain 3 fails, exit 1
============================  ===========  ==========  ======================

In the changed netlist, one NAND2 in the framer became a NOR2, and the
equivalence tool named that gate. In the broken chain, one flop's scan input
was tied to its own output.

The run time depends on the synthesis stages, which the proof takes as
hints. Where they did not serve, or without hints, the synthesized core took
454 to 553 s on 4 threads and the placed core 691 s. Where they served, each
took under 30 s.

The record does not hold the commit or the date of these runs.
