Power of revision B at the rated duty
=====================================

Figures of record
-----------------

Sign-off judges the power goals (19.2 mW for revision B's core, 53.1 mW for
its chip) on its own figure, which averages the whole workload run of
148,020 ns. Revision B meets both there. At the rated duty it does not.
Over the bench's settled window its core draws 19.507 mW, 0.307 mW over the
core's goal, and its chip 70.250 mW, 17.150 mW over the chip's goal.

==========  =====  ========  ===========  ======  ========  ===========
design      level  sign-off  saving       window  saving    goal (mW)
                   (mW)      (mW)         (mW)    (mW)
==========  =====  ========  ===========  ======  ========  ===========
rel. 1.3    core   27.435                 30.512            none
rel. 1.3    chip   61.318                 81.255            none
revision B  core   14.774    12.661       19.507  11.005    19.2
                             (46.1%)              (36.1%)
revision B  chip   48.657    12.661       70.250  11.005    53.1
                             (20.6%)              (13.5%)
==========  =====  ========  ===========  ======  ========  ===========

The hit-rate gates (``u_merge_gate``, ``u_station_gate``,
``u_read_data_gate``) pass 11.5% of the core clock's edges over the whole
run and 21.3% in the window, the duty that 25 Mhits/s gives at 117.5 MHz.
Both designs have the same duty, since their output streams are equal.

The figures come from two layouts. Revision B's is the layout of the trial
``make signoff`` from a clean clone of dafb6fe (``final.def`` 4675cb58, the
same as the compact group's run), with ``out_clk`` still on a ``buf_4``.
Release 1.3's compact die is its release build at 19479e1. The sign-off
column is each build's own core and chip sign-off. The window column is
``make compact-power-rated`` with the scripts of commit 08fee33, run on each
layout (the commands are under What ran). The pads draw 33.883 mW over the
whole run and 50.743 mW in the window, the same in both designs, so the
chip's saving is the core's.

A test build of 62005a6 from a clean clone, with ``out_clk`` on a
``buf_16`` (run record Revision B clock slew), gave 14.779 mW for the core
and 48.664 mW for the chip on sign-off's figure, and 19.511 and 70.255 mW in
the window (``make compact-power-rated`` in that build). The release 1.4 run
measures the layout that it hands off inside ``make signoff``.

Window
------

The window is the one that the bench's throughput line counts, from the
11th to the 190th slice header at the output pins, captured at 6,808.3 and
78,418.3 ns, which spans slices 10 to 188 (179 of 200). Reset,
configuration, the first ten slices and the slices that the lag and idle
timers close after the input stops stay out. ``make compact-power-rated``
runs the bench's ``workload`` case on the RTL with the output stream
capture of revision B's bench copy, splits the pin changes into records on
``host_clk`` beats, takes a record whose ``out_frame`` is 1 on its second
beat as a header, and checks that its decode agrees with the bench's own
line::

   throughput: 1790 hits in slices 10 to 188 of 200, headers at 6808.3 and 78418.3 ns, ...
   power rated: bench has 200 headers, slice 10 at 6808.3 ns and 189 at 78418.3 ns; decoded 200, 6808.3 and 78418.3 ns

It stops when the decode differs from the bench or the window differs from
``power.from_ns`` and ``power.to_ns`` in
``signoff/gunnlod_core_compact_rated.toml`` and
``signoff/gunnlod_compact_rated.toml``. Each includes the compact die's own
configuration, and so its limits, corner (``typ_1p20V_25C``), mode
(``func``) and routed parasitics, and runs as ``-D variant=compact_rated``
under the names ``gunnlod_core-compact_rated`` and
``gunnlod-compact_rated``, so that no pending or record row of the compact
die's sign-off applies to it. The chip's check would count the core at its
whole-run figure, so the target writes a configuration that includes the
chip's and sets ``power.macro_mw.gunnlod_core`` to the core's figure in the
window. The target's report gives both windows and the duty, and judges no
goal.

The duty is the toggle rate of each hit-rate gate's ``GCLK`` pin over that
of its ``CLK`` pin in the activity that sign-off's power check annotated on
the core, averaged over the three gates.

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

``make revb-power-units`` sums sign-off's ``power/instances.tsv`` by unit,
each unit with its gates and SRAMs, and the clock tree's buffers apart. The
first pair of columns is sign-off's figure over the whole run, the second
the settled window.

=================  ========  ==========  ========  ==========
figure (mW)        rel. 1.3  revision B  rel. 1.3  revision B
                   whole     whole       window    window
=================  ========  ==========  ========  ==========
u_coinc            4.113     1.004       4.384     1.642
u_sort             2.501     1.791       2.844     2.142
u_lrx0             2.090     1.155       2.135     1.620
u_lrx1             2.073     1.146       2.109     1.606
u_sbuf             2.063     1.020       2.750     1.784
u_framer           1.502     0.387       1.533     0.525
u_hist             1.288     0.564       1.642     0.990
u_merge            1.262     0.719       1.429     0.904
u_banks            0.989     0.983       1.402     1.390
u_ring             0.105     0.106       0.106     0.107
u_clkrst           0.050     0.052       0.051     0.053
clock tree, free   8.060     4.345       8.060     4.345
tree, below gates  0.375     0.697       0.675     1.268
repair and ports   0.566     0.435       0.992     0.761
spares             0.399     0.371       0.399     0.371
flip-flops         17.099    8.002       18.288    10.745
core               27.435    14.774      30.512    19.507
=================  ========  ==========  ========  ==========

The flip-flop row sums the 7,048 flip-flops that the unit rows already hold.
The free tree draws the same in both windows, since it runs on every edge.
In the window the gated flip-flops save 1.8 mW less than over the whole
run, and the buffers below the gates cost 0.57 mW more.

Earlier window
--------------

Before this window, the target averaged from the first to the last slice
header at the output pins (2,613.3 to 95,073.3 ns). That window holds the
slices that the timers close after the input stops, and its duty is 18.2%,
below the rated 21.3%. On revision B's layout at dafb6fe it gave 18.003 mW
for the core and 63.667 mW for the chip, and on release 1.3's compact die
29.472 and 75.137 mW. Those figures understate the rated duty and are not
figures of record.

What ran
--------

Revision B's figures, in a checkout of 08fee33 or later, with the trial
run's build folder as ``$B`` (its layout in ``$B/compact``, its sign-off in
``$B/signoff``)::

   make -o compact-flow compact-power-rated \
       COMPACT_POWER_CORE_VARS="-D core=$B/compact/core" \
       COMPACT_POWER_CHIP_VARS="-D chip=$B/compact/chip -D views=$B/compact/core/views" \
       COMPACT_CORE_OUT=$B/signoff/gunnlod_core-compact COMPACT_CHIP_OUT=$B/signoff/gunnlod-compact \
       COMPACT_POWER=build/power/revb \
       COMPACT_POWER_CORE_OUT=build/signoff/gunnlod_core-compact_rated_revb \
       COMPACT_POWER_CHIP_OUT=build/signoff/gunnlod-compact_rated_revb

Release 1.3's figures, with ``$R`` the build folder of ``git checkout
19479e1 && make compact-flow signoff-compact-core signoff-compact-chip``
(release 1.2's RTL in ``$R/eco/src/rtl``)::

   make -o compact-flow compact-power-rated COMPACT_POWER_RTL=$R/eco/src/rtl \
       COMPACT_POWER_CORE_VARS="-D core=$R/compact/core" \
       COMPACT_POWER_CHIP_VARS="-D chip=$R/compact/chip -D views=$R/compact/core/views" \
       COMPACT_CORE_OUT=$R/signoff/gunnlod_core-compact COMPACT_CHIP_OUT=$R/signoff/gunnlod-compact \
       COMPACT_POWER=build/power/rel13 \
       COMPACT_POWER_CORE_OUT=build/signoff/gunnlod_core-compact_rated_rel13 \
       COMPACT_POWER_CHIP_OUT=build/signoff/gunnlod-compact_rated_rel13 \
       COMPACT_POWER_LABEL="release 1.3's compact die"

   make revb-power-units REVB_POWER_BEFORE=$R/signoff/gunnlod_core-compact \
       COMPACT_CORE_OUT=$B/signoff/gunnlod_core-compact
   make revb-power-units REVB_POWER_BEFORE=build/signoff/gunnlod_core-compact_rated_rel13 \
       COMPACT_CORE_OUT=build/signoff/gunnlod_core-compact_rated_revb

Each power check passed with its items and averaged 71,610 ns. The report
of the revision B run reads::

   window: 6808.3 to 78418.3 ns, slices 10 to 188 (179 of 200), the bench's settled window
   hit-rate gates pass 21.3% of core_clk edges in the window, 11.5% over the whole run
   core       14.774     19.507   19.2      71610.0
   chip       48.657     70.250   53.1      71610.0

In the release 1.3 run the compact configurations name revision B's
sources. The core's bench files (``gunnlod.v`` and the testbench) are the
same in both copies, and the pads see the same pin activity, because the
output streams are equal.

The window check fails as it should. Given a configuration whose ``to_ns``
reads 78,000 ns, ``flow/power_rated.py window`` stopped with ``FAIL the
window has moved to 6808.3 to 78418.3 ns``, and given the stream cut after
3,000 lines with ``FAIL ... a record is cut at 39063.3 ns``. The report
stops when a sign-off folder holds no activity.

Attempts
--------

The clocking plan estimated a core saving of 8.7 to 9.5 mW from the compact
core's own per-instance power, with no credit for the buffers below the
gates. In the RTL, ``capture_select`` of ``u_sort`` was tried as a gated
group and dropped. With ``rd_data_valid`` as its enable it changed 201 times
in the ``workload`` case while the enable was low, and with ``rd_data_valid
|| capture_valid`` it still changed once after each reset. Revision B's
first layout gave 14.579 mW on sign-off's figure, against the plan's
estimate of 17.91 to 18.70 mW. The flip-flops saved 9.10 mW, inside the
estimate, and the clock tree 3.57 mW, which the plan did not count. The
second layout, whose tree stage sharpens every clock net over 0.135 ns,
gave 14.774 mW. No attempt was made to bring the core under its goal at the
rated duty, since the goal is judged on sign-off's figure.

Not checked
-----------

- The activity comes from a run without cell delays, so glitch power is left
  out, as in sign-off's own figure.
- The chip's figure in the window adds the core's to the pads, as sign-off's
  note says, and the core's IR drop at that power was not run.
