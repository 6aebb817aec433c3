Power of revision B at the rated duty
=====================================

Revision B of the compact die puts 43 new clock gates in front of 2,593
flip-flops that hold their value in most cycles. Each gate takes as its enable
the load condition that release 1.2 already gives its group, so every register
loads in the same cycles as before, and the 33 gates of release 1.2 stay.
Sign-off's power check on the workload run gives revision B's core 14.579 mW
against 27.435 mW for release 1.3's compact core, and the chip 48.461 mW
against 61.318 mW. Both are under the goals of 19.2 and 53.1 mW.

Sign-off averages the whole workload run of 148,020 ns, reset,
configuration and drain included, and over that run the hit-rate gates
(``u_merge_gate``, ``u_station_gate``, ``u_read_data_gate``) pass 11.5% of
the core clock's edges. Between the first and the last slice header at the
output pins they pass 18.2%. There revision B's core draws 17.806 mW, under
its goal, and the chip draws 63.471 mW, which is 10.371 mW over its goal of
53.1 mW. The pads cause the excess. They draw 45.665 mW while the output
link streams, against 33.883 mW over the whole run, and would leave 7.435 mW
for a core within the chip's goal.

Gates and enables
-----------------

The gates are those of *Clocking plan, compact die revision B* (Proof of each
gate), and the flip-flop counts are those of the run record *Revision B RTL*,
from both synthesized cores. Every new gate is a ``gl_ckgate`` with its test
enable on ``scan_en``.

==========  =====  ==========  ==========================================================
unit        gates  flip-flops  enables
==========  =====  ==========  ==========================================================
u_coinc     5      838         input ``out_ready && out_valid``, both window slices
                               ``shift_go``, history ``event_go``, ``vetoed_count``
                               ``status_clear || vetoed_go``
u_lrx0      8      384         ``write_accept`` and the entry's select, one gate for each
                               FIFO entry, on the link clock
u_lrx1      8      384         as ``u_lrx0``
u_framer    8      296         ``write_accept`` and the entry's select, one gate for each
                               FIFO entry
u_sbuf      5      260         descriptor queue ``desc_accept``, each of the 4 output FIFO
                               entries ``capture_valid`` and the entry's select
u_hist      4      166         step ``inc_valid``, group select ``pfx_start || reading``,
                               lanes ``reading``, offsets ``lane_valid``
u_sort      2      149         close queue ``close_accept``, read pass
                               ``read_start || read_accept``
u_merge     3      116         ``slice_count`` ``write || free_valid``, status counters
                               ``status_clear`` or any of their five events, close data
                               ``close_fire || step_close || flush_emit``
total       43     2,593
==========  =====  ==========  ==========================================================

Power by unit
-------------

``make revb-power-units`` sums sign-off's ``power/instances.tsv`` by unit. A
unit includes its gates and SRAMs, and the clock tree's buffers are counted
apart. The first two columns are sign-off's figure, over the whole run, and
the last two are the steady window's.

=================  ==============  ==============  ==============  ==============
figure (mW)        release 1.3,    revision B,     release 1.3,    revision B,
                   whole run       whole run       steady          steady
=================  ==============  ==============  ==============  ==============
u_coinc            4.113           1.003           4.301           1.453
u_sort             2.501           1.791           2.739           2.034
u_lrx0             2.090           1.154           2.101           1.468
u_lrx1             2.073           1.144           2.077           1.453
u_sbuf             2.063           1.019           2.506           1.518
u_framer           1.502           0.387           1.515           0.482
u_hist             1.288           0.564           1.533           0.858
u_merge            1.262           0.719           1.377           0.846
u_banks            0.989           0.983           1.265           1.255
u_ring             0.105           0.106           0.105           0.106
u_clkrst           0.050           0.054           0.050           0.055
clock tree, free   8.060           4.171           8.060           4.171
tree, below gates  0.375           0.693           0.583           1.088
repair and ports   0.566           0.421           0.861           0.650
spares             0.399           0.371           0.399           0.371
flip-flops         17.099          8.000           17.867          9.886
core               27.435          14.579          29.472          17.806
=================  ==============  ==============  ==============  ==============

The flip-flop row sums the 7,048 flip-flops that the unit rows already hold.
The saving is 12.856 mW (46.9%) over the whole run and 11.666 mW (39.6%) in
the steady window. The free tree draws the same in both, since it runs on
every edge. At the higher duty the flip-flops save 1.12 mW less and the
buffers below the gates cost 0.19 mW more.

Rated duty
----------

At the rated 25 Mhits/s the stream runs from the first slice header at the
output pins to the last. ``make compact-power-steady`` finds both headers
again on every call. It runs the bench's ``workload`` case on the RTL with
the output stream capture of revision B's bench copy, splits the pin changes
into records on ``host_clk`` beats, and takes a record whose ``out_frame`` is
1 on its second beat as a header, timed at its first beat. The run has 200
headers, the first at 2,613.3 ns and the last at 95,073.3 ns. The decode must
agree with the bench's own throughput line, which gives the 11th and 190th
header at the capture edge 25 ns after their first beat::

   throughput: 1790 hits in slices 10 to 188 of 200, headers at 6808.3 and 78418.3 ns, ...
   power steady: bench has 200 headers, slice 10 at 6808.3 ns and 189 at 78418.3 ns; decoded 200, 6808.3 and 78418.3 ns

Both designs have this window, since the bench comparison found their output
streams equal, and both RTLs gave it here.

Sign-off's own power check measures the window, with ``power.from_ns`` and
``power.to_ns`` set in ``signoff/gunnlod_core_compact_steady.toml`` and
``signoff/gunnlod_compact_steady.toml``. Each includes the compact die's own
configuration, and so the same limits, corner (``typ_1p20V_25C``), mode
(``func``) and routed parasitics. The target stops when the measured headers
differ from the configured window. The chip's check would count the core at
its whole-run figure, so the target writes a configuration that includes the
chip's steady one and sets ``power.macro_mw.gunnlod_core`` to the core's
steady figure. Sign-off notes for that run that the core's power is then
only what Liberty and ``power.macro_mw`` state.

The duty is the toggle rate of each hit-rate gate's ``GCLK`` pin over that of
its ``CLK`` pin, in the activity that sign-off's power check annotated on the
core, averaged over the three gates. In the window ``u_merge_gate`` and
``u_station_gate`` pass 18.21% and ``u_read_data_gate`` 18.32%. The chip's
rows take the core's duty.

==========  =====  ===================  =======  =======  ========  ==========  ======
design      level  window (ns)          duty in  duty,    sign-off  rated-duty  goal
                                        window   whole    (mW)      figure      (mW)
                                                 run                (mW)
==========  =====  ===================  =======  =======  ========  ==========  ======
rel. 1.3    core   2,613.3 to 95,073.3  18.2%    11.5%    27.435    29.472      none
rel. 1.3    chip   2,613.3 to 95,073.3  18.2%    11.5%    61.318    75.137      none
revision B  core   2,613.3 to 95,073.3  18.2%    11.5%    14.579    17.806      19.2
revision B  chip   2,613.3 to 95,073.3  18.2%    11.5%    48.461    63.471      53.1
==========  =====  ===================  =======  =======  ========  ==========  ======

Revision B's core stays under its goal at the rated duty, with 1.394 mW to
spare. Its chip is over the chip's goal there by 10.371 mW, and release 1.3's
compact chip by 22.037 mW, both because of the pads. The goals stay on
sign-off's figure, which both levels of revision B meet.

The window ends with the last slices, which the lag and idle timers close,
so its duty of 18.2% lies below the 21% that the rated rate gives. The
bench's settled window (the 11th to the 190th header) was not measured.

Second layout
-------------

The figures above come from revision B's first layout. Its second layout,
whose tree stage sharpens every clock net over 0.135 ns (run record Clock
slew of revision B), was measured by the same target in a trial ``make
signoff`` from a clean clone of dafb6fe (build folder of that clone,
``build/compact/checks/power_steady/report.txt``)::

   level   whole run     steady   goal     averaged
                  mW         mW     mW           ns
   core       14.774     18.003   19.2      92460.0
   chip       48.657     63.667   53.1      92460.0

The window and the duty are unchanged (18.2% in the window, 11.5% over the
whole run). The larger roots below the gates cost 0.195 mW over the whole
run and 0.197 mW in the window. The core stays 1.197 mW under its goal at
the rated duty, and the chip is 10.567 mW over the chip's goal there.

Attempts
--------

The clocking plan estimated a core saving of 8.7 to 9.5 mW from the compact
core's own per-instance power, with no credit for the buffers below the
gates. In the RTL, ``capture_select`` of ``u_sort`` was tried as a gated
group and dropped. With ``rd_data_valid`` as its enable it changed 201 times
in the ``workload`` case while the enable was low, and with ``rd_data_valid
|| capture_valid`` it still changed once after each reset.

The layout ran once, on the compact die's flow and settings unchanged, and
no second attempt was made. A floorplan check called with ``THREADS=1``
changed the stage stamps and ran synthesis to placement again. The next call
with ``THREADS=4`` wrote a placement equal byte for byte to the first, so
the signed-off DEF and GDS kept their hashes. The first whole sign-off of
the core failed only on the record check, which had no row for a new
configuration, and the run with ``--record`` passed. Sign-off's power check
then gave 14.579 mW, 3.3 to 4.1 mW under the plan's estimate of 17.91 to
18.70 mW. The flip-flops saved 9.10 mW, inside the estimate, and the clock
tree 3.57 mW, which the plan did not count.

What ran
--------

You can repeat each run with the commands below. Every run used 4 threads
and the build folder
``/var/cache/gunnlod/wt_power/build``. The layouts are copies of release
1.3's ``make signoff`` at 19479e1 (``/var/cache/gunnlod/rel13/build``) and of
revision B's layout at 1fd1db3 and 87c3489
(``/var/cache/gunnlod/wt_revb_layout/build``). The whole-run figures and
duties are read from the sign-off folders of release 1.3's ``make signoff``
at 19479e1 and of revision B's sign-off runs of record at 87c3489.

.. code-block:: sh

   # release 1.3's compact die, layout in build/compact
   make -o compact-flow -o revb-src compact-power-steady COMPACT_POWER_RTL=build/eco/src/rtl \
       COMPACT_CORE_OUT=/var/cache/gunnlod/rel13/build/signoff/gunnlod_core-compact \
       COMPACT_CHIP_OUT=/var/cache/gunnlod/rel13/build/signoff/gunnlod-compact \
       COMPACT_POWER=build/power/rel13_main \
       COMPACT_POWER_CORE_OUT=build/signoff/gunnlod_core-compact_steady_rel13 \
       COMPACT_POWER_CHIP_OUT=build/signoff/gunnlod-compact_steady_rel13

   # revision B, layout in build/revb
   make -o compact-flow -o revb-src compact-power-steady \
       COMPACT_POWER_CORE_VARS="-D core=build/revb/core" \
       COMPACT_POWER_CHIP_VARS="-D chip=build/revb/chip -D views=build/revb/core/views" \
       COMPACT_CORE_OUT=/var/cache/gunnlod/wt_revb_layout/build/signoff/gunnlod_core-revb \
       COMPACT_CHIP_OUT=/var/cache/gunnlod/wt_revb_layout/build/signoff/gunnlod-revb \
       COMPACT_POWER=build/power/revb_main \
       COMPACT_POWER_CORE_OUT=build/signoff/gunnlod_core-compact_steady_revb \
       COMPACT_POWER_CHIP_OUT=build/signoff/gunnlod-compact_steady_revb

   make revb-power-units REVB_POWER_BEFORE=/var/cache/gunnlod/rel13/build/signoff/gunnlod_core-compact \
       COMPACT_CORE_OUT=/var/cache/gunnlod/wt_revb_layout/build/signoff/gunnlod_core-revb
   make revb-power-units REVB_POWER_BEFORE=build/signoff/gunnlod_core-compact_steady_rel13 \
       COMPACT_CORE_OUT=build/signoff/gunnlod_core-compact_steady_revb

==========================  ========  =========  ========  =======
run                         commit    wall       peak      verdict
==========================  ========  =========  ========  =======
release 1.3, steady, both   e8f83f6   122 s      0.69 GB   PARTIAL
levels
revision B, steady, both    e8f83f6   137 s      0.73 GB   PARTIAL
levels
==========================  ========  =========  ========  =======

Each power check passed with 7 of 7 items and averaged 92,460 ns. The report
of the revision B run reads::

   hit-rate gates pass 18.2% of core_clk edges in the window, 11.5% over the whole run
   core       14.579     17.806   19.2      92460.0
   chip       48.461     63.471   53.1      92460.0
   power steady: note: chip over the goal in the steady window

In the release 1.3 run, the compact configurations already name revision
B's sources. The core's bench files (``gunnlod.v`` and the testbench) are the
same in both copies, and the chip's pads see the same pin activity, because
the output streams are equal. An earlier run of the same target, with
release 1.2's sources in those configurations, gave the same 29.472 and
75.137 mW.

The window check fails as it should. With ``to_ns`` set to 95,000 ns it
stops with ``the window has moved to 2613.3 to 95073.3 ns``, on a stream cut
after 3,000 lines with ``a record is cut at 39063.3 ns``, and the report
stops when a sign-off folder holds no activity. With ``core`` pointed at a
missing folder, sign-off's power check fails and the target stops with
make's error.

Not checked
-----------

- Revision B was measured on copies of its layout through sign-off variables
  (``core``, ``chip``, ``views``), not in ``build/compact``. The target has
  not run inside ``make signoff``.
- The activity comes from a run without cell delays, so glitch power is left
  out, as in sign-off's own figure.
- The chip's steady figure adds the core's steady figure to the pads, as
  sign-off's note says, and the core's IR drop at that power was not run.
