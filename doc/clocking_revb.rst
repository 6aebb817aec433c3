Clocking plan, compact die revision B
=====================================

Revision B of the compact die keeps release 1.2's function exactly and cuts
the core's power by clock gating. The sources are release 1.2's, that is
``rtl/`` with the pile-up veto patch applied, as ``make eco-src`` writes them
under ``build/eco/src``. Every register group that holds its value in most
cycles at the sustained rate is clocked through a ``gl_ckgate``, the wrapper
of ``sg13g2_slgcp_1`` that the 33 gates of release 1.2 already use. Each new
gate takes as its enable the load condition that the RTL already has for the
group (a valid, a write enable, a shift condition), so every register holds
the same value in every cycle as in release 1.2. Two registers of the sort
load in every cycle today. Their gates take the valid that travels with their
data, and they need a proof.

The goal is 30% less core power on sign-off's sustained workload, from
27.435 mW to at most 19.2 mW, which is 8.24 mW less. The compact chip then
falls from 61.318 mW to at most 53.1 mW. This plan proposes 49 gates in front
of 2,761 flip-flops, and estimates the saving at 9.9 to 10.9 mW, or 8.36 mW
when the clock buffers below the gates are given no credit.

Line numbers below are those of ``build/eco/src/rtl``. They equal ``rtl/``
for every file except ``gl_coinc.v``, ``gl_ring.v`` and ``gunnlod_core.v``.

Figures used
------------

Power per unit was measured in release 1.1's core on sign-off's sustained
workload (27.922 mW in all). The compact core of release 1.2 has the same
units and registers, plus the two pile-up bits of ``u_ring``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 10 25 25

   * - Unit
     - Flip-flops
     - Gates
     - Flip-flop power
     - Unit power
   * - u_coinc
     - 893
     - 0
     - 3.98 mW
     - 4.12 mW
   * - u_sort
     - 1,089
     - 2
     - 2.47 mW
     - 2.50 mW
   * - u_lrx0, u_lrx1
     - 524 each
     - 0
     - 2.05 mW each
     - 2.08 mW each
   * - u_sbuf
     - 467
     - 2
     - 1.70 mW
     - 2.06 mW
   * - u_framer
     - 348
     - 0
     - 1.45 mW
     - 1.49 mW
   * - u_hist
     - 1,470
     - 4
     - 1.24 mW
     - 1.28 mW
   * - u_merge
     - 422
     - 4
     - 1.21 mW
     - 1.26 mW
   * - u_banks
     - 931
     - 17
     - 0.80 mW
     - 0.98 mW
   * - u_ring
     - 368
     - 4
     - 0.09 mW
     - 0.10 mW
   * - outside the units
     - 833 as measured, see Core top
     - 0
     - 0.49 mW
     - 9.92 mW

Clock buffers take 8.69 mW of the 9.92 mW outside the units. By cell,
``sg13g2_sdfrbpq_1`` takes 17.44 mW, buffers, inverters and delay cells
9.59 mW, the SRAMs 0.44 mW and other logic 0.32 mW. Behind a gate a
flip-flop draws 0.3 to 0.9 uW, and without one 3.6 to 4.5 uW.

Enable duty is the share of cycles in which an enable is high. It was counted
in an RTL simulation of the testbench's ``workload`` case on release 1.2's
sources (2,000 hits offered at 25 Mhits/s, seed 1), over the stream between
the first and last counted headers (6.8 to 78.4 us, 8,415 core cycles, or
7,161 cycles of each link clock). The existing enables read 21.3%
(``take``, ``write``, ``read_valid``), in line with a new hit in about one
cycle of 4.7. The counting monitor was bound into the testbench for this plan
and is not part of the repository, so make does not rebuild these figures.

Register groups
---------------

Flip-flops are counted from the RTL, as the declared width times the array
depth times the generate copies, at NBINS 36. Where synthesis keeps fewer,
because a bit is never read, the synthesized count follows in parentheses.
Those bits are ``window_hit[7][1]`` in ``u_coinc``, ``close_coarse`` in
``u_merge`` (the sort ignores it), and bit 9 of the sort's offsets and of the
histogram's counters, lanes, running sum and offsets. The sort's bit 9 feeds
only itself, so none of these bits reaches an output. The synthesized core
holds 7,048 flip-flops, and the compact layout adds 84 spare flip-flops.

Every register in the core has an asynchronous reset, so a reset never needs
the clock and a gate cannot delay it. "Holds" gives the duty of the group's
load condition at the sustained rate.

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
     - new, 4 (entries 0-1, 2-3, 4-5, 6-7)
   * - ``window_first``
     - 8
     - yes (23.4%)
     - ``shift_go``, ``header_go``, gl_coinc.v:197, 199
     - none, 8 flip-flops
   * - ``history_time``, ``history_channel``
     - 256
     - yes (20.6%)
     - ``event_go``, gl_coinc.v:132, load at 249
     - new, 2 (entries 0-3, 4-7)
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
framer also uses, so one change of ``gl_afifo.v`` gates all three FIFOs.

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
     - new, 1, on ``rd_data_valid``, needs proof or bench assertion
   * - ``write_data``
     - 48
     - yes (21.3%)
     - none, loads ``capture_hit`` in every cycle (gl_sort.v:419)
     - new, 1, on ``capture_valid``, needs proof or bench assertion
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
     - new, 1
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
     - on ``u_station_gate``, no new gate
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
enable is high in each cycle in which any assignment of the group could give
a new value. The table lists every assignment besides the asynchronous reset.
Scan needs no row, since every gate passes the clock in shift, and in
capture a closed gate holds the value that the hold branch of release 1.2
would have loaded. Clear-cut rows are those whose enable is the OR of the
group's own load conditions, so an equivalence check that models the gate as
a hold proves them without any invariant.

.. list-table::
   :header-rows: 1
   :widths: 20 44 22 14

   * - Group
     - Assignments in release 1.2
     - Gate enable
     - Verdict
   * - coinc input
     - load on ``out_ready && out_valid`` (gl_coinc.v:154-160)
     - the same
     - clear-cut
   * - coinc window
     - shift on ``shift_go`` (gl_coinc.v:188-191, 211-220). A flush token
       shifts a bubble under the same condition
     - ``shift_go``
     - clear-cut
   * - coinc history
     - shift on ``event_go`` (gl_coinc.v:249-256). ``flush_go`` clears only
       ``history_valid``, which stays ungated
     - ``event_go``
     - clear-cut
   * - coinc ``vetoed_count``
     - clear on ``status_clear`` (292), count on ``vetoed_go`` (294)
     - ``status_clear || vetoed_go``
     - clear-cut
   * - FIFO storage (both receivers, framer)
     - write entry ``write_binary[2:0]`` on ``write_accept``
       (gl_afifo.v:102-103). The restart on ``!read_alive`` clears only the
       pointers (87-89)
     - ``write_accept`` and the entry's select
     - clear-cut
   * - sort close queue
     - write entry ``write_ptr[2:0]`` on ``close_accept`` (gl_sort.v:146-151)
     - ``close_accept``
     - clear-cut
   * - sort read pass
     - start on ``read_start`` (300-304), step on ``read_accept`` (305-307)
     - ``read_start || read_accept``
     - clear-cut
   * - sort ``capture_hit``
     - ``rd_data`` in every cycle (329). ``rd_data`` changes only at an edge
       after which ``rd_data_valid`` is high (gl_banks.v:242-263), and both
       registers reset to zero together
     - ``rd_data_valid``
     - needs proof or bench assertion
   * - sort ``write_data``
     - ``capture_hit`` in every cycle (419). ``capture_hit`` changes only at
       an edge after which ``capture_valid`` is high (325)
     - ``capture_valid``
     - needs proof or bench assertion
   * - sbuf output FIFO
     - write entry ``fifo_tail`` on ``capture_valid`` (gl_slicebuf.v:300-304)
     - ``capture_valid`` and the entry's select
     - clear-cut
   * - sbuf ``port_din``
     - load on ``sb_wr_valid`` (193-195)
     - ``sb_wr_valid``
     - clear-cut
   * - sbuf descriptor queue
     - write entry ``write_ptr[1:0]`` on ``desc_accept`` (107-112)
     - ``desc_accept``
     - clear-cut
   * - merge watermarks
     - load one of the two on ``write`` (gl_merge.v:441-448). ``flush_emit``
       and a disabled link touch only ``watermark_valid``, which stays ungated
     - ``write`` (``u_station_gate``)
     - clear-cut
   * - merge ``slice_count``
     - clear on ``free_valid`` (469-472), step on ``write`` (477-479)
     - ``write || free_valid``
     - clear-cut
   * - merge status counters
     - ``counter_next`` changes a count only on ``status_clear`` or its event
       (156-169, 604-608)
     - ``status_clear`` or any of the five events
     - clear-cut
   * - merge close data
     - load on ``close_fire``, ``step_close`` or ``flush_emit`` (515-535).
       ``close_ready`` clears only ``close_valid``, which stays ungated
     - the OR of the three
     - clear-cut
   * - hist ``step_bin``
     - load on ``inc_valid`` (gl_hist.v:79-83)
     - ``inc_valid``
     - clear-cut
   * - hist group select
     - ``select_next`` in every cycle (114), ``group_number`` on
       ``pfx_start`` or ``reading`` (116-120). Without both,
       ``group_select`` is zero and ``select_next`` is its shift, zero
     - ``pfx_start || reading``
     - clear-cut
   * - hist lanes
     - load on ``reading`` (194-201)
     - ``reading``
     - clear-cut
   * - hist offsets
     - load on ``lane_valid`` (218-222)
     - ``lane_valid``
     - clear-cut

For the two sort groups the bench can carry the invariant as assertions
that ``capture_hit`` equals ``rd_data`` whenever ``rd_data_valid`` is low,
and that ``write_data`` equals ``capture_hit`` whenever ``capture_valid`` is
low. A sequential equivalence proof of ``u_banks`` and ``u_sort`` together is
the alternative. They carry 96 flip-flops and 0.26 mW of the estimate.

The same simulation compared every proposed group, and the two sort selects
that are not proposed, with its enable in all twelve bench cases, the resets
and the status clears among them. No proposed group changed value across an
edge with its enable low.

Estimated saving
----------------

The estimate counts each gated flip-flop at its unit's measured power per
ungated flip-flop less 0.9 uW, the top of the gated range. For the units
without gates the first figure is the unit's flip-flop power over its
flip-flops. For units that already have gates it is taken as 3.6 uW, the
bottom of the ungated range, because the split between their gated and free
flip-flops was not measured. Synthesized counts are used. These are
estimates from release 1.1's mission core, applied to the compact core.

================  ==========  =====  ================  =========
unit              gated       new    saving per        saving
                  flip-flops  gates  flip-flop
================  ==========  =====  ================  =========
u_coinc           838         8      4.46 - 0.9 uW     2.98 mW
u_lrx0, u_lrx1    768         16     3.91 - 0.9 uW     2.31 mW
u_framer          296         8      4.17 - 0.9 uW     0.97 mW
u_sort            245         4      3.6 - 0.9 uW      0.66 mW
u_sbuf            308         6      3.6 - 0.9 uW      0.83 mW
u_merge           140         3      3.6 - 0.9 uW      0.38 mW
u_hist            166         4      3.6 - 0.9 uW      0.45 mW
other units       0           0                        0
flip-flops        2,761       49                       8.58 mW
new gates                            4.5 uW each       -0.22 mW
clock buffers                                          1.5 to 2.6 mW
total                                                  9.9 to 10.9 mW
================  ==========  =====  ================  =========

A gate cell sees every edge, so each is charged at the top of the ungated
flip-flop range. The buffer line assumes that the leaf level of the tree
carries 30 to 50% of the 8.69 mW and toggles only with its registers, while
the trunk toggles in every cycle. Today about 4,170 sinks see an edge in an
average cycle (3,629 ungated flip-flops, 84 spares, 33 gates, 10 SRAM clocks,
and 3,419 gated flip-flops at about 12% duty), so an always-clocked sink costs
0.63 to 1.04 uW of buffer power. The proposed groups remove about 2,460 such
sinks (2,761 flip-flops less their own duty). The split between trunk and
leaves has not been measured.

===============================  ================  ================
figure                           with buffers      without buffers
===============================  ================  ================
core saving                      9.9 to 10.9 mW    8.36 mW
core power, 27.435 mW today      16.5 to 17.5 mW   19.08 mW
goal, core                       19.2 mW           19.2 mW
chip power, 61.318 mW today      50.4 to 51.4 mW   52.96 mW
goal, chip                       53.1 mW           53.1 mW
===============================  ================  ================

Without the buffer credit the plan clears the goal by 0.12 mW, and without
the two sort groups that need proof it misses by 0.14 mW. The goal therefore
rests on the buffers below the gates, which the first power sign-off of
revision B must show.

Clock tree
----------

Each gate is an instance inside its unit (``u_coinc/...``,
``u_lrx0/u_fifo/...``), so the unit's placement guide in
``flow/core/guides.tcl`` keeps it in the unit's box with its registers. That
holds for the links, merge, histogram, sort, framer and coincidence boxes.
``u_sbuf`` has no guide, and its gates follow their registers into channel S.
Before the tree is built, a gate's output reaches every clock pin of its
group, so global placement puts the gate near the group's centre. For that
reason the groups are cut by place. The coincidence window has a gate for
each pair of entries, the history one for each half, and each FIFO entry a
gate of its own.

The tree builder takes each gated net as a tree of its own, rooted at the
gate's output, and the gate as a sink of the free tree. In the compact layout
each of the 33 gates drives exactly one buffer (``sg13g2_buf_4`` to
``sg13g2_buf_16``), the root of its subtree. Keep it so for the new gates. The
gate is a drive-1 cell, so it must never drive a cluster of registers itself.
The builder can leave a net of ten registers or fewer without a tree, which
sign-off fails, so every proposed group has 16 flip-flops or more, and you
should see a root buffer on every gated net in the clock-tree stage's report.

Build every gated tree to the clock slew target of 150 ps at the slow corner,
not only at typical, where sign-off reads it (Release notes, Results against
the targets, 54 ps in release 1.1). The compact core's route stage reported
no slew violation. Gated and free leaves are balanced to the same bound as
today (``CTS_MAX_SKEW`` of 0.15 ns in ``flow/core/backend.mk``). The compact
core measured 0.202 ns of skew over 5,955 ``core_clk`` registers at slow
(Compact die runs, Own checks). ``port_din`` of the slice buffers moves
behind a gate. The SRAM clock stage holds each SRAM clock ahead of the mean
launch of the registers of its channel, within 0.6 +/- 0.1 ns after routing,
so those gated leaves must land with the rest of the channel. The stage's
``SRAM clock advance`` lines show it.

The receivers' FIFO gates sit on ``clk_lk0`` and ``clk_lk1`` below the
test-mode muxes ``u_tm_lk0`` and ``u_tm_lk1``, and every other new gate on the
core clock.

Scan
~~~~

Every new gate ties its test enable to ``scan_en``, as the 33 existing gates
do (specification, Scan and test). In shift (``test_mode`` 1, ``scan_en`` 1)
every gate passes every edge. In capture (``scan_en`` 0) each gate follows
its functional enable, so the capture also tests the enable logic. A gate adds
no scan cell, and the scan stitch follows a clock root through a gate
(``flow/core/scan_stitch.tcl``), so the domains and the eight chains of 881
flip-flops (7,048 in all) stay as in the compact release. ``scan_en`` gains 49
loads, which the clock-tree stage buffers and holds to a fanout of 8.

Timing of the enables
---------------------

A gate samples its enable at its own clock pin, which lies ahead of the
subtree below it. In the compact tree ``u_hist/group_select[30]``, which
launches the enable of ``u_hist/gen_position[3].u_gate``, is clocked at 1.955
ns, and the gate at 1.056 ns (``build/compact/core/reports/cts_skew.rpt``). An
enable path therefore has about 0.9 ns less than the same path to a flip-flop,
less the gate's setup. The data paths of a gated group lose their hold mux,
which gains them one cell. The worst ``core_clk`` path of the routed compact
core has +1.687 ns (slice-buffer SRAM to capture, Compact die runs, Routed
core), so every load condition that becomes an enable should keep an estimated
+0.7 ns or more. Time the synthesized netlist of revision B before layout to
confirm it.

Every enable is the combinational load condition of its own cycle. None is
registered ahead, so no register loads a cycle earlier or later than in
release 1.2.

Window compare and group select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group compare (``group_near``, gl_coinc.v:224-230) compares
``window_hit[7]`` with the eight history entries and ends in
``record_data[0]`` (gl_coinc.v:279). The ``record_*`` registers stay on the
free clock, so its endpoint is unchanged. Its start points,
``window_hit[7]`` behind the gate of entries 6 and 7 and the history
registers behind both history gates, become gated leaves, which the builder
balances with the free leaves within the skew bound above. The
compare and the select therefore stay in one cycle. The veto compare
(gl_coinc.v:164-181) ends in ``window_veto``, which loses its hold mux.

``shift_go`` and ``event_go`` become enable paths. They start at
``window_valid[7]``, ``window_first[7]``, ``window_veto[7]``,
``window_hit[7][0]``, ``pileup_veto``, ``input_valid``, ``input_flush``,
``record_valid`` and the framer's ``rec_ready``, and do not pass through the
compare. Their fanout falls, because four window gates take the place of the
hold muxes of 504 flip-flops, and two history gates those of 256.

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

Risks and open questions
------------------------

- The goal holds only with credit for the clock buffers below the gates
  (8.36 mW against 8.24 mW without it). Measure the buffer power of revision
  B's tree before the layout is frozen.
- The per-unit figures are release 1.1's mission core. No per-unit figures
  of the compact core exist.
- The test enable follows the existing gates and the specification
  (``scan_en`` alone). Tying it to the OR of ``scan_en`` and ``test_mode``
  would keep every gate open in capture, so the enables would go untested,
  and it needs an OR cell at each gate. Decide which is meant before RTL.
- The release 1.1 power figures count 833 flip-flops outside the units, but
  the netlist has 10 there (reset synchronisers), and the layout adds 78
  spares in the mission core and 84 in the compact. The 0.49 mW matches
  about a hundred flip-flops, not 833.
- ``capture_hit`` and ``write_data`` of ``u_sort`` need a proof or a bench
  assertion (Proof of each gate).
- Enable slack is estimated from the compact tree, not timed.
- ``port_din`` joins the slice-buffer SRAM clock window, which is held to
  +/- 0.1 ns.
- Shift registers that cross from one gate to the next (window entries 1 to
  2, 3 to 4 and 5 to 6, history entries 3 to 4) have hold paths between two
  subtrees. Hold repair covers them like any other path.
- The duty figures come from the bench's workload case, whose slices hold 10
  hits. Sign-off's own workload may differ.
- ``gl_afifo.v`` changes for three instances with write clocks in three
  domains, so the crossings check must pass again.
- The 84 spare flip-flops stay on free leaves (about 0.3 mW). Clocking them
  from a gated net would save that, but a spare used in an ECO would then
  need a free clock.
