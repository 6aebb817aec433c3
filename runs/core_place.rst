Core placement runs
===================

These runs took the core from synthesis through placement at NBINS 32, at the
slow corner with 5% derate and ideal clocks, with wires from the global route
estimate. Each line of the table is one ``make core-place``; the last is the
flow as committed then. The placement at the frozen NBINS 36 is recorded in
Core flow (Results at placement).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 12 16 16

   * - Run
     - Core (um)
     - WNS (ns)
     - TNS (ns)
     - Edges over capacity
     - Utilisation
   * - Kit SRAM Liberty, density 0.55
     - 1,646
     - +1.054
     - 0
     - 1 (1 track)
     - 57%
   * - SRAM copies, density 0.60
     - 1,646
     - +1.162
     - 0
     - 1 (1 track)
     - 57%
   * - SRAM copies, side 1,591, density 0.55
     - 1,591
     - -0.067
     - -0.522
     - 23 (27 tracks)
     - 61%
   * - SRAM copies, density 0.55 (committed)
     - 1,646
     - +1.160
     - 0
     - 0
     - 57%

Every edge over capacity was over the capacity that the layer adjustments
leave; each one still had free tracks.

SRAM read pins
--------------

The kit's SRAM Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 under a
unit of 1 pF. Repair met it the only way it could, with a buffer on each of
the 480 read bits, and the router still warned that the limit less its margin
was not met at 480 drivers (``u_banks/u_bank0/u_mem/A_DOUT[24]`` among them).
Each buffer cost the slice buffers' read 0.116 ns of the 1.1 ns that it has
to spare. The flow now reads run-time copies of the SRAM views with a limit of
0.064 pF, the range of the pin's own tables; no read bit has a buffer, and the
worst slack rose from +1.054 to +1.160 ns. Sign-off reads the kit's view, so the
``A_DOUT`` pins need a ``[[timing.macro_pin]]`` entry there.

Density
-------

At a target density of 0.60 the estimate put one to four gcell edges over
the reduced capacity, all at the bank pins where channel B meets the spine.
At 0.55 none is over, and the worst slack stays within 2 ps.

Core side
---------

The floorplan counts every flip-flop at its scan twin's area, which gives
1,646 um. Counting the synthesized flip-flops gives 1,591 um. At 1,591 um
the core's reset tree missed recovery by 67 ps and 23 gcell edges were over
the reduced capacity, before the clock tree and hold repair add their cells,
so the flow keeps 1,646 um.

Scan stitch and synchroniser first stages
-----------------------------------------

The first stitch kept first stages off the end of each chain, yet two of them
ended a domain's run and so drove a lockup latch into the next domain:
``u_clkrst/u_rst_ring/stage1`` and ``u_lrx1/u_fifo/u_sync_read_alive/stage1``.
The crossings check reads that as a first stage feeding another domain. The
stitch now keeps first stages off the end of every domain's run, and moves a
run made only of first stages into another chain's run of its domain (one
flop, ``u_lrx1/u_fifo/u_sync_rptr/stage1[3]``, in the last run). The target
check fails on the old stitch with both first stages named, and passes on the
new one.
