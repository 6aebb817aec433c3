Clocking plan, compact die revision B
=====================================

Revision B of the compact die keeps release 1.2's function exactly and cuts the
core's power by clock gating. Its sources are release 1.2's, that is ``rtl/``
with the pile-up veto patch applied, as ``make eco-src`` writes them under
``build/eco/src``, with the patch series of ``revb/patches`` on top (Delivery).
Every register group that holds its value in most cycles at the sustained rate
is clocked through a ``gl_ckgate``, the wrapper of ``sg13g2_slgcp_1`` that the
33 gates of release 1.2 already use. Each new gate takes as its enable the load
condition that the RTL already has for the group (a valid, a write enable, a
shift condition). Every register therefore loads in exactly the cycles in which
it loads in release 1.2.

The goal is 30% less core power on sign-off's workload, from 27.435 mW to at
most 19.2 mW, which is 8.24 mW less. Revision B adds 43 gates in front of
2,593 flip-flops. From the compact core's own power figures the saving is 8.7
to 9.5 mW with no credit for the clock buffers below the gates or for the
hold muxes that go.

Line numbers below are those of ``build/eco/src/rtl``. They equal ``rtl/``
for every file except ``gl_coinc.v``, ``gl_ring.v`` and ``gunnlod_core.v``.

Figures used
------------

Power comes from the per-instance table of the compact core's sign-off
(``power/instances.tsv`` of its ``gunnlod_core-compact`` run, 27.4345 mW in
all). Sign-off takes its activity from the whole ``+test=workload`` run, and
there the existing hit-rate gates (``u_merge_gate``, ``u_station_gate``,
``u_read_data_gate``) pass 11.5% of the core clock's edges. The figures below
sum the flip-flops of each group by instance name.

Today the proposed groups draw 10.990 mW, 4.1 to 5.1 uW a flip-flop, or 3.6
uW in the link FIFOs, whose write clock runs at 100 MHz. Flip-flops that
already sit behind a gate show what a gated flip-flop draws in this core:

==============================  ==========  ===========  ==================
existing group                  flip-flops  power        a flip-flop
==============================  ==========  ===========  ==================
``u_merge`` ``merge_*``         49          0.069 mW     1.42 uW
``u_merge`` ``wr_*``            62          0.070 mW     1.13 uW
``u_banks`` ``rd_data``         48          0.057 mW     1.18 uW
``u_sbuf`` ``hit``              96          0.042 mW     0.44 uW
``u_banks`` ``din``             384         0.114 mW     0.30 uW
``u_banks`` ``capture``         384         0.051 mW     0.13 uW
==============================  ==========  ===========  ==================

The first three load with every hit, the last three with one bank's or one
memory's share. The 33 existing gates draw 1.93 uW each on average.

Duty, the share of cycles in which an enable is high, was counted in an RTL
simulation of the bench's ``workload`` case on release 1.2's sources, over
the stream between the first and last counted headers (6.8 to 78.4 us). The
counting monitor was bound into the testbench for this plan and is not part
of the repository. The duty column ranks the groups, and the estimate does
not rest on it.

Register groups
---------------

Flip-flops are counted from the RTL, as the declared width times the array
depth times the generate copies, at NBINS 36. Where synthesis keeps fewer,
because a bit is never read, the synthesized count follows in parentheses.
Those bits are ``window_hit[7][1]`` in ``u_coinc``, ``close_coarse`` in
``u_merge`` (the sort ignores it), and bit 9 of the sort's offsets and of the
histogram's counters, lanes, running sum and offsets. The sort's bit 9 feeds
only itself. None of these bits reaches an output. The synthesized core holds
7,048 flip-flops, and the compact layout adds 84 spare flip-flops.

Every register in the core has an asynchronous reset. A reset never needs the
clock, and a gate cannot delay it. "Holds" gives the duty of the group's load
condition over the stream of the bench's ``workload`` case (Figures used). The
"Gate" column gives revision B as built.

u_coinc
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``input_flush``, ``input_first``, ``input_hit``, ``input_count``,
       ``input_flags``
     - 63
     - yes (21.3%)
     - ``out_ready && out_valid``, gl_coinc.v:154
     - new, 1
   * - ``input_valid``
     - 1
     - no
     - ``out_ready``, gl_coinc.v:142, high whenever the register is empty
     - none
   * - ``window_hit``, ``window_count``, ``window_flags`` (8 entries),
       ``window_valid``, ``window_veto``
     - 504 (503)
     - yes (21.3%)
     - ``shift_go``, gl_coinc.v:130, loads at 188 and 211
     - new, 2 (bit slices, see Clock tree)
   * - ``window_first``
     - 8
     - yes (23.4%)
     - ``shift_go``, ``header_go``, gl_coinc.v:197, 199
     - none, 8 flip-flops
   * - ``history_time``, ``history_channel``
     - 256
     - yes (20.6%)
     - ``event_go``, gl_coinc.v:132, load at 249
     - new, 1
   * - ``history_valid``
     - 8
     - yes (20.6%)
     - ``flush_go``, ``event_go``, gl_coinc.v:236, 238
     - none, 8 flip-flops
   * - ``record_valid``, ``record_header``, ``record_data``
     - 38
     - yes (22.7%)
     - ``header_go``, ``event_go``, gl_coinc.v:263, 274, 277, and
       ``rec_ready`` clears ``record_valid`` (265)
     - none, end of the group compare
   * - ``vetoed_count``
     - 16
     - yes (0.7%)
     - ``status_clear``, ``vetoed_go``, gl_coinc.v:292, 294
     - new, 1

u_lrx0 and u_lrx1
~~~~~~~~~~~~~~~~~

Each receiver has the same registers. The FIFO is ``gl_afifo``, which the
framer also uses. One change of ``gl_afifo.v`` therefore gates all three FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``u_fifo/storage`` (8 entries of 48)
     - 384
     - yes (12.5% of link cycles, 1.6% an entry)
     - ``write_accept``, gl_afifo.v:70, into entry ``write_binary[2:0]``
       at gl_afifo.v:103
     - new, 8 (one an entry, on the link clock)
   * - ``beat_d``, ``beat_frame``, ``assembly``
     - 49
     - no, shift every beat
     - none, gl_lrx.v:54, 65
     - none
   * - ``in_progress``, ``beat_count``
     - 4
     - no
     - ``beat_frame``, ``in_progress``, gl_lrx.v:77, 80
     - none
   * - ``frame_err_binary``, ``frame_err_gray``, ``overrun_binary``,
       ``overrun_gray``
     - 12
     - yes
     - ``!core_alive``, ``frame_err``, ``overrun``, gl_lrx.v:119-137
     - none, 12 flip-flops
   * - ``frame_err_count``, ``overrun_count``
     - 16
     - mostly
     - none, the sum loads in every cycle (gl_lrx.v:197, 209)
     - none, no existing signal marks a nonzero step
   * - FIFO pointers and flags, ``frame_err_last``, ``overrun_last``,
       synchronisers
     - 59
     - no
     - every edge
     - none

u_framer
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``u_records/storage`` (8 entries of 37)
     - 296
     - yes (22.7%, 2.8% an entry)
     - ``write_accept``, gl_afifo.v:70, into entry ``write_binary[2:0]``
       at gl_afifo.v:103
     - new, 8 (one an entry)
   * - ``beat``, ``link_data``, ``link_frame``
     - 15
     - no, every host cycle
     - gl_framer.v:55-67
     - none
   * - FIFO pointers, flags and synchronisers
     - 37
     - no
     - every edge
     - none

u_sort
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``gen_offsets`` ``value`` (2 x 36 x 10)
     - 720 (648)
     - yes (20.3%)
     - ``array_enable``, gl_sort.v:342-343
     - existing, 2
   * - ``entry_flush``, ``entry_pos``, ``entry_count``, ``entry_flags``
     - 128
     - yes (2.1%)
     - ``close_accept``, gl_sort.v:136, load at 146
     - new, 1
   * - ``read_active``, ``read_pos``, ``read_index``, ``read_final``
     - 21
     - yes (23.4%)
     - ``read_start``, ``read_accept``, gl_sort.v:300, 305
     - new, 1
   * - ``capture_hit``
     - 48
     - yes (21.3%)
     - none, loads ``rd_data`` in every cycle (gl_sort.v:329)
     - none, see below
   * - ``write_data``
     - 48
     - yes (21.3%)
     - none, loads ``capture_hit`` in every cycle (gl_sort.v:419)
     - none, see below
   * - ``capture_select``, ``settle_select``
     - 108
     - no clear enable
     - none, gl_sort.v:328, 414
     - none, see below
   * - ``settle_next``, ``write_addr``
     - 19 (18)
     - no
     - none, follow the offsets (gl_sort.v:415, 418)
     - none
   * - ``array_state``, ``array_pos``, ``array_final``, ``array_owned``,
       ``array_done``
     - 30
     - yes
     - one condition an array and field, gl_sort.v:269-288
     - none
   * - pointers, array selects, ``receive_index``, ``free_position``,
       valid flags
     - 40
     - mixed
     - several
     - none, small groups

``capture_hit`` and ``write_data`` stay on the free clock. A gate on the valid
that travels with their data would hold them only in the states that a reset
reaches. In scan capture they would then part from release 1.2, and the goal
does not need their 0.43 mW.

``capture_select`` is not proposed. With ``rd_data_valid`` as its enable it
changed 201 times in the ``workload`` case with the enable low, in the cycle
after a slice's last hit, when ``receive_array`` turns. With ``rd_data_valid
|| capture_valid`` it still changed once after each reset, because its reset
value differs from ``data_select`` of a zero ``rd_data``. ``settle_select``
follows it one cycle later.

u_sbuf
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``gen_memory`` ``hit`` (2 x 48)
     - 96
     - yes (10.6% each)
     - ``capture_enable``, gl_slicebuf.v:266
     - existing, 2
   * - ``fifo_flush``, ``fifo_first``, ``fifo_hit`` (4 entries)
     - 200
     - yes (21.3%, 5.3% an entry)
     - ``capture_valid``, gl_slicebuf.v:300, into entry ``fifo_tail``
       (301-303)
     - new, 4 (one an entry)
   * - ``port_din``
     - 48
     - yes (21.3%)
     - ``sb_wr_valid``, gl_slicebuf.v:193
     - none, launches the SRAM's DIN hold path
   * - ``entry_flush``, ``entry_sel``, ``entry_count``, ``entry_flags``
     - 60
     - yes (2.1%)
     - ``desc_accept``, gl_slicebuf.v:97, load at 107
     - new, 1
   * - ``port_addr``
     - 18
     - yes
     - ``write_here``, ``read_here`` of each port, gl_slicebuf.v:187-191
     - none, 9 a port
   * - ``port_men``, ``port_wen``, ``port_ren``, beat pipeline flags
     - 18
     - no, every cycle
     - gl_slicebuf.v:183-185, 215-226
     - none
   * - pointers, ``full``, ``read_index``, FIFO head, tail and count
     - 27
     - mixed
     - several
     - none

u_merge
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``merge_link``, ``merge_hit``
     - 49
     - yes (21.3%)
     - ``take``, gl_merge.v:195
     - existing, ``u_merge_gate``
   * - ``held_hit0``, ``held_hit1``
     - 96
     - yes
     - ``held_load0``, ``held_load1``, gl_merge.v:274-275
     - existing, 2
   * - ``wr_bank``, ``wr_addr``, ``wr_data``, ``wr_stamp``
     - 62
     - yes (21.3%)
     - ``write``, gl_merge.v:254
     - existing, ``u_station_gate``
   * - ``watermark0``, ``watermark1``
     - 24
     - yes (21.3%)
     - ``write``, gl_merge.v:441
     - none, each keeps its own load condition
   * - ``slice_count`` (4 x 10)
     - 40
     - yes (22.7%)
     - ``write``, ``free_valid``, gl_merge.v:469, 477
     - new, 1
   * - ``late_cnt``, ``overflow_cnt``, ``busy_cnt``, ``jump_cnt``,
       ``forced_cnt``
     - 60
     - yes (0.0%)
     - ``status_clear`` or the counter's event, gl_merge.v:156-169, 604-608
     - new, 1
   * - ``close_flush``, ``close_pos``, ``close_coarse``, ``close_count``,
       ``close_flags``
     - 28 (16)
     - yes (2.1%)
     - ``close_fire``, ``step_close``, ``flush_emit``, gl_merge.v:515, 522,
       529
     - new, 1
   * - ``close_valid``
     - 1
     - no
     - also clears on ``close_ready`` (gl_merge.v:536), high in most cycles
     - none
   * - ``lag_timer``, ``idle_timer``
     - 32
     - no, count in most cycles
     - gl_merge.v:493-502
     - none
   * - ``base``, ``base_valid``, sequencer, flags, event registers,
       ``wr_valid``, ``cycle``
     - 42
     - mixed
     - several
     - none, small groups

u_hist
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``gen_counter`` ``value`` (4 x 36 x 10)
     - 1,440 (1,296)
     - yes (10.1% a position)
     - ``bank_enable``, gl_hist.v:133
     - existing, 4
   * - ``step_bin``
     - 36
     - yes (21.3%)
     - ``inc_valid``, gl_hist.v:79
     - new, 1
   * - ``group_select``, ``group_number``
     - 40
     - yes (21.3%)
     - ``pfx_start``, ``reading``, gl_hist.v:106, 116-118, 124
     - new, 1
   * - ``lane_last``, ``lane_group``, ``lane_zero`` to ``lane_three``
     - 45 (41)
     - yes (19.1%)
     - ``reading``, gl_hist.v:194
     - new, 1
   * - ``running``, ``offset_group``, ``offset_lanes``
     - 54 (49)
     - yes (19.1%)
     - ``lane_valid``, gl_hist.v:218
     - new, 1
   * - ``busy``, ``step_pos``, ``lane_valid``, ``offset_valid``,
       ``offset_last``
     - 8
     - no, every cycle
     - gl_hist.v:77, 115, 193, 216-217
     - none

u_banks
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - Group
     - Flip-flops
     - Holds (duty)
     - Load condition
     - Gate
   * - ``bank_regs`` ``din`` (8 x 48)
     - 384
     - yes (5.3% a bank)
     - ``write_here``, gl_banks.v:70
     - existing, 8
   * - ``bank_regs`` ``capture`` (8 x 48)
     - 384
     - yes (5.3% a bank)
     - ``read_open``, gl_banks.v:90
     - existing, 8
   * - ``rd_data``
     - 48
     - yes (21.3%)
     - ``read_valid``, gl_banks.v:242
     - existing, 1
   * - ``bank_addr``
     - 64
     - no
     - none, takes ``rd_addr`` in every cycle without a write
       (gl_banks.v:122)
     - none, follows ``rd_addr`` and is the SRAM address hold path
   * - ``bank_enable``, ``bank_write``, ``bank_read``, ``read_open``,
       ``read_valid``, ``read_bank``, ``rd_data_valid``
     - 37
     - no, every cycle
     - gl_banks.v:112-125, 210-220, 257-263
     - none
   * - ``write_stamp``, ``lat_max``, ``lat_viol``
     - 14
     - yes
     - ``wr_valid``, ``status_clear``, ``write_landing``
     - none, small groups

u_ring
~~~~~~

``u_ring`` gains nothing. Its wide registers are gated already:
``shift_register`` (128, on ``ring_clk``), ``shadow`` (55),
``configuration`` (54) and ``holding`` (119). The pile-up bits
``shadow_pileup`` and ``configuration_pileup`` (gl_ring.v:187, 195) load with
``load_accept`` and ``load_event`` and could join ``u_gate_shadow`` and
``u_gate_configuration``, but two flip-flops save nothing worth a change. The
remaining 12 flip-flops are toggles and synchronisers, which must see every
edge.

Core top
~~~~~~~~

``gunnlod_core`` holds no register of its own. Outside the units there are the
10 flip-flops of the reset synchronisers in ``u_clkrst`` (gl_rstsync.v:14),
which must see every edge to release a reset, and the 84 spare flip-flops
that the spare stage adds. No gate is proposed there.


Proof of each gate
------------------

A gate keeps every register of its group at the value of release 1.2 when its
enable is high in each cycle in which any assignment of the group could give a
new value. The table lists every assignment besides the asynchronous reset.
Every enable below is the OR of the group's own load conditions. Each
register's next value therefore equals release 1.2's in every state,
reset-reachable or not. That holds in scan capture too, where a closed gate
holds exactly what the hold branch of release 1.2 would have kept. In shift
every gate passes the clock.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Group
     - Assignments in release 1.2
     - Gate enable
   * - coinc input
     - load on ``out_ready && out_valid`` (gl_coinc.v:154-160)
     - the same
   * - coinc window
     - shift on ``shift_go`` (gl_coinc.v:188-191, 211-220). A flush token
       shifts a bubble under the same condition
     - ``shift_go``, on both slice gates
   * - coinc history
     - shift on ``event_go`` (gl_coinc.v:249-256). ``flush_go`` clears only
       ``history_valid``, which stays ungated
     - ``event_go``
   * - coinc ``vetoed_count``
     - clear on ``status_clear`` (292), count on ``vetoed_go`` (294)
     - ``status_clear || vetoed_go``
   * - FIFO storage (both receivers, framer)
     - write entry ``write_binary[2:0]`` on ``write_accept``
       (gl_afifo.v:102-103). The restart on ``!read_alive`` clears only the
       pointers (87-89)
     - ``write_accept`` and the entry's select
   * - sort close queue
     - write entry ``write_ptr[2:0]`` on ``close_accept`` (gl_sort.v:146-151)
     - ``close_accept``
   * - sort read pass
     - start on ``read_start`` (300-304), step on ``read_accept`` (305-307)
     - ``read_start || read_accept``
   * - sbuf output FIFO
     - write entry ``fifo_tail`` on ``capture_valid`` (gl_slicebuf.v:300-304)
     - ``capture_valid`` and the entry's select
   * - sbuf descriptor queue
     - write entry ``write_ptr[1:0]`` on ``desc_accept`` (107-112)
     - ``desc_accept``
   * - merge ``slice_count``
     - clear on ``free_valid`` (469-472), step on ``write`` (477-479)
     - ``write || free_valid``
   * - merge status counters
     - ``counter_next`` changes a count only on ``status_clear`` or its event
       (156-169, 604-608)
     - ``status_clear`` or any of the five events
   * - merge close data
     - load on ``close_fire``, ``step_close`` or ``flush_emit`` (515-535).
       ``close_ready`` clears only ``close_valid``, which stays ungated
     - the OR of the three
   * - hist ``step_bin``
     - load on ``inc_valid`` (gl_hist.v:79-83)
     - ``inc_valid``
   * - hist group select
     - ``select_next`` in every cycle (114), ``group_number`` on
       ``pfx_start`` or ``reading`` (116-120). Without both,
       ``group_select`` is zero and ``select_next`` is its shift, zero
     - ``pfx_start || reading``
   * - hist lanes
     - load on ``reading`` (194-201)
     - ``reading``
   * - hist offsets
     - load on ``lane_valid`` (218-222)
     - ``lane_valid``

The group select is the one row whose enable is not written in its assignment,
and it holds from the select's own value alone. No invariant of the reachable
states is needed anywhere. ``make revb-equivalence`` proves revision B's
synthesized core equal to release 1.2's RTL with each new gate read as an
enable. The registers are matched by the equivalence tool there, not paired by
name, because the paired form ends undecided. ``make revb-bench-compare``
compares the output pins of both designs over all 16 bench runs (Delivery).

Estimated saving
----------------

Each group is charged today's power from the table. After gating, each
flip-flop is charged the range of the existing gated flip-flops whose load
rate is nearest: 1.13 to 1.42 uW for groups that load with every hit, 0.13
to 0.44 uW for FIFO entries and for groups that load once a slice or less.
Each new gate is charged 1.93 uW.

.. list-table::
   :header-rows: 1
   :widths: 46 14 18 22

   * - Groups
     - Flip-flops
     - Today
     - Gated
   * - every hit: coinc input, window and history, sort read pass,
       ``slice_count``, hist step, select, lanes and offsets
     - 1,049
     - 4.783 mW
     - 1.19 to 1.49 mW
   * - FIFO entries: both receivers, framer, sbuf output
     - 1,264
     - 4.821 mW
     - 0.16 to 0.56 mW
   * - once a slice or less: coinc ``vetoed_count``, sort and sbuf queues,
       merge status and close data
     - 280
     - 1.386 mW
     - 0.04 to 0.12 mW
   * - 43 new gates
     -
     -
     - 0.08 mW
   * - total
     - 2,593
     - 10.990 mW
     - 1.47 to 2.25 mW

===============================  ==================
figure                           revision B
===============================  ==================
core saving                      8.74 to 9.52 mW
core power, 27.435 mW today      17.91 to 18.70 mW
goal, core                       19.2 mW
chip power, 61.318 mW today      51.80 to 52.58 mW
goal, chip                       53.1 mW
===============================  ==================

The margin is 0.5 to 1.3 mW before any credit for the clock buffers below
the gates, whose leaves stop with their registers, or for the hold muxes
(``a22oi`` and ``inv``) that go. Sign-off ``power`` on revision B's final
netlist, with the same per-group sums from its ``power/instances.tsv``, must
confirm it.

Clock tree
----------

Each gate is an instance inside its unit (``u_coinc/...``,
``u_lrx0/u_fifo/...``). The unit's placement guide in ``flow/core/guides.tcl``
therefore keeps it in the unit's box with its registers. That holds for the
links, merge, histogram, sort, framer and coincidence boxes. ``u_sbuf`` has no
guide, and its gates follow their registers into channel S.

The compact placement slices the window and the history by bit, not by entry.
Each entry therefore spans almost the whole window area. A gate for each group
of entries would share its enable with the others and only add shift paths from
one gated subtree into the next. Revision B therefore gives the history one
gate (256 flip-flops) and cuts the window by bit slice. With the gates below,
no shift path crosses from one gate to another:

=========================  =============================================  ==========
gate                       flip-flops                                     synthesized
=========================  =============================================  ==========
``u_window_upper_gate``    ``window_hit[*][47:20]``, ``window_valid``,    240
                           ``window_veto``
``u_window_lower_gate``    ``window_hit[*][19:0]``, ``window_count``,     263
                           ``window_flags``
``u_history_gate``         ``history_time``, ``history_channel``          256
=========================  =============================================  ==========

The FIFO gates stay one an entry, because each entry has an enable of its
own. Their subtrees overlap as much as the window's do, and none of their
flip-flops feeds another entry.

The tree builder takes each gated net as a tree of its own, rooted at the
gate's output, and the gate as a sink of the free tree. Each of the 33 existing
gates drives exactly one buffer, the root of its subtree. Keep it so for the
new gates, and prefer ``sg13g2_buf_8`` roots. In the compact layout the
histogram gate whose ``slgcp_1`` drives a ``buf_16`` reaches 0.140 ns of slew
at slow, against the 150 ps target. Every new group has 16 flip-flops or more.
The builder therefore leaves no net of ten or fewer without a tree, and you
should see a root buffer on every gated net in the clock-tree stage's report,
with its sink count and bounding box. Gated and free leaves are balanced to the
same bound as today (``CTS_MAX_SKEW`` of 0.15 ns in ``flow/core/backend.mk``).

``port_din`` of the slice buffers stays on the free clock. Its registers launch
the core's worst hold path, ``u_sbuf/port_din[35]`` to
``u_sb1/u_mem/A_DIN[35]`` at +0.050 ns at the fast corner, and the SRAM clock
stage holds each SRAM clock against the mean launch of its channel. A gated
subtree there could cost that margin. The group saves about 0.16 mW, which the
goal does not need.

The receivers' FIFO gates sit on ``clk_lk0`` and ``clk_lk1`` below the
test-mode muxes ``u_tm_lk0`` and ``u_tm_lk1``, and every other new gate on the
core clock.

Scan
~~~~

Every new gate ties its test enable to ``scan_en``, as the 33 existing gates do
(specification, Scan and test). In shift (``test_mode`` 1, ``scan_en`` 1) every
gate passes every edge. In capture (``scan_en`` 0) each gate follows its
functional enable. The capture therefore also tests the enable logic, and every
captured value equals release 1.2's (Proof of each gate). A gate adds no scan
cell, and the scan stitch follows a clock root through a gate
(``flow/core/scan_stitch.tcl``). The domains and the eight chains of 881
flip-flops (7,048 in all) therefore stay as in the compact release. ``scan_en``
gains 43 loads, which the clock-tree stage buffers and holds to a fanout of 8.
The capture patterns must be made again from revision B's RTL.

Timing of the enables
---------------------

A gate samples its enable at its own clock pin, which lies ahead of the subtree
below it. In the compact tree ``u_hist/group_select[30]``, which launches the
enable of ``u_hist/gen_position[3].u_gate``, is clocked at 1.955 ns, and the
gate at 1.056 ns (``build/compact/core/reports/cts_skew.rpt``). An enable path
therefore has about 0.9 ns less than the same path to a flip-flop, less the
gate's setup. The data paths of a gated group lose their hold mux, which gains
them one cell. The worst ``core_clk`` path of the routed compact core has
+1.687 ns (slice-buffer SRAM to capture, Compact die runs, Routed core). Every
load condition that becomes an enable should therefore keep an estimated +0.7
ns or more. After routing, the existing gates' clock pins sit 0.33 to 0.79 ns
ahead of their leaves, less than the 0.9 ns above. That puts the estimate on
the safe side. Time revision B's netlist in all three modes before the layout
is frozen.

Every enable is the combinational load condition of its own cycle. Because none
is registered ahead, no register loads a cycle earlier or later than in release
1.2.

Window compare and group select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group compare (``group_near``, gl_coinc.v:224-230) compares
``window_hit[7]`` with the eight history entries and ends in ``record_data[0]``
(gl_coinc.v:279). Its endpoint is unchanged, because the ``record_*`` registers
stay on the free clock. Its start points, ``window_hit[7]`` behind both window
gates and the history registers behind the history gate, become gated leaves,
which the builder balances with the free leaves within the skew bound above.
The compare and the select therefore stay in one cycle. The veto compare
(gl_coinc.v:164-181) ends in ``window_veto``, which loses its hold mux.

``shift_go`` and ``event_go`` become enable paths. They start at
``window_valid[7]``, ``window_first[7]``, ``window_veto[7]``,
``window_hit[7][0]``, ``window_valid[6:0]`` (through ``window_empty``),
``pileup_veto``, ``input_valid``, ``input_flush``, ``record_valid`` and the
framer's ``rec_ready``, which starts at the framer FIFO's pointer and alive
flip-flops. None passes through the compare. Their fanout falls, because two
window gates take the place of the hold muxes of 503 flip-flops, and one
history gate those of 256.

Slice close within 4 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit passes ``merge_hit`` (``u_merge_gate``), the station ``wr_*``
(``u_station_gate``), the bank input registers and the SRAM edge in 3 cycles,
against a bound of 4. The plan adds no register and no gate to that chain.
The close decision reads the watermarks and ``slice_count``, which still load
in the cycle of the write, and its results leave through ``close_*``. The new
enable endpoints on this side are ``write || free_valid`` and ``close_fire
|| step_close || flush_emit``. ``write`` already drives ``u_station_gate`` in
release 1.2. ``close_fire`` (gl_merge.v:238) is the new one to watch, since
it contains the 16-bit lag compare. The scatter assertion of ``make
bench-scatter`` (at most 4 cycles, no violation) covers the chain on the RTL
and on both netlists.


Delivery
--------

Revision B's RTL is a patch series in ``revb/patches``, applied in name order
by ``make revb-src`` to a copy of ``build/eco/src``, which gives
``build/revb/src``. Neither ``rtl/`` nor the ECO's copy changes.

==============================  ===============================================
patch                           change
==============================  ===============================================
``10_scan_enable_ports``        ``scan_en`` input on ``gl_afifo``, ``gl_lrx``,
                                ``gl_framer`` and ``gl_coinc``, passed on by
                                ``u_lrx0`` and ``u_lrx1`` to ``u_fifo``, by
                                ``u_framer`` to ``u_records``, and wired from
                                the core's ``scan_en`` in ``gunnlod_core``
``20_fifo_entry_gates``         one gate for each of the 8 entries of
                                ``gl_afifo`` (24 gates in three instances)
``30_coinc_gates``              input, two window slices, history,
                                ``vetoed_count``
``40_sort_gates``               close queue, read pass
``50_slicebuf_gates``           descriptor queue, one gate for each of the 4
                                output FIFO entries
``60_merge_gates``              ``slice_count``, status counters, close data
``70_hist_gates``               step, group select, lanes, offsets
``90_bench_output_stream``      the bench's ``--stream`` option, which writes
                                every change of the output pins to a file
==============================  ===============================================

The port changes reach no pin of the core. Each gated group loses its hold
branch, and a register that shared an ``always`` block with an ungated one
moves to a block of its own under its gate.

The following make targets prove and test revision B. The results are in the
run record *Revision B RTL*.

==============================  ===============================================
target                          what it does
==============================  ===============================================
``revb-src``                    builds ``build/revb/src``
``revb-synth``                  synthesizes it into ``build/compact/core``
``revb-equivalence``            proves that netlist equal to release 1.2's
                                RTL with each gate read as an enable, and to
                                revision B's own RTL
``revb-equivalence-paired``     tries the same register for register
``revb-bench-compare``          runs every bench run on both RTLs and compares
                                the output streams
``revb-gated-flops``            counts the flip-flops behind the new gates
==============================  ===============================================

Revision B is the compact die. ``make compact-flow`` lays it out in
``build/compact``, and the compact core's and chip's sign-off configurations
read ``build/revb/src`` and hold the power goals of 19.2 and 53.1 mW. Release
1.3's compact die, with release 1.2's RTL, is rebuilt from its release commit
19479e1.

Risks and open questions
------------------------

- The saving rests on gated flip-flops drawing what the existing gated groups
  draw today. Sign-off ``power`` on revision B must show it group by group.
- The window and history gates drive 240 to 263 flip-flops each, close to the
  324 of the histogram's gates. Check their root slew at slow in the
  clock-tree stage.
- The test enable follows the existing gates and the specification
  (``scan_en`` alone). The enables are therefore tested in capture.
- Enable slack is estimated from the compact tree, not timed.
- The crossings check must pass again, because ``gl_afifo.v`` changes for three
  instances with write clocks in three domains.
- Removing the hold muxes lowers the placed utilisation by about 1.4 points,
  from 63.9%, which leaves about 0.5 points above the compact floorplan's 62%
  floor. Check it after the first placement.
- The 84 spare flip-flops stay on free leaves (about 0.40 mW). Clocking them
  from a gated net would save that, but a spare used in an ECO would then
  need a free clock.
