Gunnlod-EVB specification
=========================

.. Working draft of the binding rules. Every unit, the model and the testbench
   follow these rules exactly. Sections marked (draft) are expanded later into
   the user guide form without changing any rule.

Hit and event formats
---------------------

A hit is 48 bits.

======  =========  =====
bits    field      width
======  =========  =====
47:36   coarse     12
35:26   fine       10
25:16   channel    10
15:2    energy     14
1       guard      1
0       pileup     1
======  =========  =====

The time of a hit is ``t = {coarse, fine}`` (22 bits). Two times are compared
by their difference modulo 2^22 read as a signed number, so ``|t_a - t_b|``
is that difference's magnitude.

An event is 36 bits: ``{fine[9:0], channel[9:0], energy[13:0], pileup,
group_start}``.

Link receiver (gl_lrx)
----------------------

- ``lkN_d`` and ``lkN_frame`` are sampled on the rising edge of ``lkN_clk``.
- A beat with ``lkN_frame = 1`` starts a hit and carries hit bits 47:42.
  The next seven beats, with ``lkN_frame = 0``, carry bits 41:36 down to 5:0,
  most significant first.
- A beat with ``lkN_frame = 1`` while a hit is incomplete is a frame error:
  the partial hit is discarded, the error is counted, and the beat starts a
  new hit.
- A beat with ``lkN_frame = 0`` and no hit in progress is idle.
- A complete hit enters an 8-entry asynchronous FIFO (Gray pointers) towards
  ``core_clk``. A hit that finds the FIFO full is discarded and counted as an
  overrun.
- Frame errors and overruns are counted in the core domain in 8-bit
  saturating counters. The link domain passes each event as a step of a 3-bit
  Gray event count, which the core side synchronises and differences.

Merge and slices (gl_merge)
---------------------------

State: ``base`` and ``base_valid``; per link a watermark ``wm[L]`` with
``wm_valid[L]``; per link a held hit ``held[L]`` with ``held_valid[L]``; per
ring position ``q`` (0..3) a hit count ``count[q]`` (0..512) and ``busy[q]``.

Slice ``s`` lives in ring position ``q = s mod 4``. Banks ``2q`` and ``2q+1``
hold its hits 0..255 and 256..511; hit number ``k`` goes to bank
``2q + k[8]`` at address ``k[7:0]``.

Selection. Each core cycle the merge takes at most one hit. It takes from
the link whose FIFO head is older, comparing the two coarse times by their
difference modulo 4096 read as signed; on a tie it takes link 0. A hit from a
link whose ``link_en`` bit is 0 is popped and discarded without a count.

Judgement of a hit with coarse time ``c`` from link ``L``:

1. With ``base_valid = 0`` the hit loads ``base = c`` and is written.
2. Otherwise ``d = (c - base) mod 4096``.
3. ``d >= 2048``: late. Dropped, ``late_cnt`` counts it.
4. ``d <= 3``: position ``q = c mod 4``. If ``busy[q]``: dropped,
   ``busy_cnt``. Else if ``count[q] = 512``: dropped, ``overflow_cnt``, and the
   slice's overflow flag is set. Else written.
5. ``4 <= d <= 2047``: far ahead, handled by the jump rule.

A written hit increments ``count[q]`` and the histogram bin of its fine time in
position ``q``, and sets ``wm[L] = c``, ``wm_valid[L] = 1``.

Jump rule. A far-ahead hit from link ``L`` with ``held_valid[L] = 0`` is held in
``held[L]`` and nothing else changes. When link ``L`` delivers its next hit
``n`` while ``held[L]`` is valid:

1. The held hit is judged again against the current base. If it is no longer
   far ahead, it takes its normal judgement (write, busy, overflow or late),
   and then ``n`` is judged normally.
2. If it is still far ahead and ``(c_n - c_held) mod 4096 < 2048`` (``n`` is at
   the same time or later), the jump is confirmed: every open slice is
   closed (a forced close, ``forced_cnt`` counts the event), a flush token
   follows them, ``base = c_held``, the other link's watermark is
   invalidated, the held hit is written, and then ``n`` is judged normally.
3. Otherwise the held hit is dropped and counted in ``jump_cnt``, and ``n`` is
   judged normally.

Close. Slice ``base`` closes when ``base_valid`` and either

- every enabled link ``L`` has ``wm_valid[L]`` and ``wm[L]`` past ``base``
  (``(wm[L] - base) mod 4096`` in 1..2047), or
- some enabled link has passed ``base`` for ``lag_max`` core cycles
  (the lag timer restarts at each close).

At most one slice closes per cycle. A closed slice with ``count > 0`` goes to
the sort and ``busy[q]`` is set until the sort's read pass over its banks
ends; an empty slice sends a flush token instead. Then ``base`` steps by one.
The sort starts a slice's read pass no earlier than 4 cycles after its close,
so every write in flight has landed.

Idle flush. The idle timer counts core cycles in which no hit is taken. When
it reaches ``idle_max``: every open slice closes (a forced close, counted in
``forced_cnt`` when at least one slice had hits), a flush token follows,
``base_valid`` and both ``wm_valid`` clear, and each held hit is then judged as
a new hit (so a held hit loads the base). ``idle_max`` is set above
``lag_max``.

Header flags carried with each closed slice: bit 0 closed by the lag timer,
bit 1 closed by a forced close (jump or idle flush), bit 2 a hit of this
slice was dropped as overflow.

Write pipe and scatter latency. The merge register, one station and the bank
input register bring a written hit to its SRAM edge 3 cycles after the merge
register. The monitor in ``gl_banks`` compares each write's launch stamp with
the cycle of its SRAM write, keeps the maximum (3 bits) and counts writes over
4 cycles (8-bit saturating).

Counting sort (gl_hist, gl_sort)
--------------------------------

- Bin of a hit: ``bin = (fine * NBINS) >> 10``. NBINS is 16..48.
- Each position has NBINS 10-bit counters in flops, counting written hits.
- At close the prefix sum reads and clears the position's counters, 4 bins a
  cycle, into an offset array: ``offset[b] = sum of count[0..b-1]``. Two
  offset arrays let the prefix of the next closed slice run during the
  current slice's read pass.
- The read pass reads the slice's hits in bank address order (arrival
  order), one a cycle when the bank is free (a write always wins; a read that
  loses retries the next cycle), and writes each to the free slice buffer at
  ``offset[bin]``, then increments ``offset[bin]``. Within a bin the order is
  arrival order.
- A slice costs ``max(hits + 8, NBINS / 4)`` cycles.
- The two slice buffers are ping-pong: the sort fills one while the scanner
  reads the other.
- Slices and flush tokens keep close order all the way to the output.

Scanner (gl_coinc)
------------------

The scanner sees a stream of hits, in slice order and in slice-buffer order
within a slice, divided into segments by flush tokens.

Veto stage. An 8-entry window in stream order. A non-guard hit ``i`` is
vetoed when a guard hit ``j`` of the same segment lies within 7 positions of
it in the stream (``|i - j| <= 7``) and ``|t_i - t_j| <= veto_win``. Guard
hits are never sent. Vetoed hits and guard hits count in ``vetoed_cnt``.

Coincidence stage. Over the surviving (sent) stream of a segment, hit ``k``
has ``group_start = 0`` when one of the previous 8 sent hits ``m`` of the same
segment has ``|channel_k - channel_m| <= 1`` and ``|t_k - t_m| <= coinc_win``;
otherwise ``group_start = 1``. The host rebuilds the groups from channel and
time by this rule.

A flush token empties the veto window in order and clears the coincidence
history.

Output link (gl_framer)
-----------------------

- Data and strobe launch on the rising edge of ``host_clk``; ``out_clk`` is
  ``host_clk`` forwarded in phase, and the host captures on its rising edge.
- A record is three 12-bit beats, most significant first.
- Header: ``coarse[11:0]``, then ``{2'b00, hit count[9:0]}``, then
  ``{9'b0, flags[2:0]}``; ``out_frame`` is 1 on all three beats. The hit count
  is the number of hits sorted in the slice.
- Event: the 36-bit event; ``out_frame`` is 1 on the first beat only.
- Idle: ``out_frame = 0`` and ``out_d = 0``.
- A slice's header is sent when its first hit leaves the veto stage, sent or
  vetoed, so every slice with hits has exactly one header, and events follow
  their own slice's header.
- Records cross into ``host_clk`` through an asynchronous FIFO, which
  back-pressures the scanner.

Control ring (gl_ring)
----------------------

- A 128-bit shift register ``sr`` on ``ring_clk`` (rising edge). Each cycle with
  ``ring_load = 0``: ``sr <= {sr[126:0], ring_in}``; ``ring_out = sr[127]``.
- A cycle with ``ring_load = 1`` does not shift. It copies ``sr`` into the
  configuration shadow and loads ``sr`` with the status holding register.
- The load toggles a flag into ``core_clk``. There the core copies the shadow
  into the configuration registers, copies every status counter into the
  holding register, clears the counters if ``clear_status`` was set, and
  toggles an acknowledge back. A read therefore returns the snapshot of the
  previous load. Loads must be at least 8 ``ring_clk`` cycles apart.

Configuration, taken from ``sr`` at a load:

=========  ============  =====  =====================================
bits       field         reset  meaning
=========  ============  =====  =====================================
1:0        link_en       2'b11  link 1, link 0 enable
11:2       veto_win      16     veto window, fine-time units
21:12      coinc_win     16     coincidence window, fine-time units
37:22      lag_max       1024   core cycles
53:38      idle_max      8192   core cycles, above lag_max
54         clear_status  0      clear the counters after this snapshot
127:55     reserved      0      ignored
=========  ============  =====  =====================================

Status, loaded into ``sr`` at a load (the previous snapshot):

=========  =============  =====================================
bits       field          meaning
=========  =============  =====================================
11:0       late_cnt       late drops, saturating
23:12      overflow_cnt   overflow drops, saturating
35:24      busy_cnt       busy drops, saturating
47:36      jump_cnt       unconfirmed jumps, saturating
59:48      forced_cnt     forced closes, saturating
67:60      frame_err0     link 0 frame errors, saturating
75:68      frame_err1     link 1 frame errors, saturating
83:76      overrun0       link 0 FIFO overruns, saturating
91:84      overrun1       link 1 FIFO overruns, saturating
94:92      lat_max        largest scatter latency, cycles
102:95     lat_viol       writes over 4 cycles, saturating
118:103    vetoed_cnt     vetoed and guard hits, wrapping
127:119    0
=========  =============  =====================================

Clocks, resets and test (gl_clkrst)
-----------------------------------

- ``rst_n`` is asserted low asynchronously and released through a two-stage
  synchroniser in each domain (core, lk0, lk1, host, ring).
- Minimum ``rst_n`` low time: 400 ns with every clock running (four
  ``ring_clk`` periods).
- ``test_mode = 1``: kit clock muxes ``u_tm_lk0``, ``u_tm_lk1``, ``u_tm_host``,
  ``u_tm_ring`` put every domain on ``core_clk``, and the reset synchronisers
  are bypassed.
- Scan: 8 chains; chain k enters on ``lk0_d[k]`` (k < 6) or ``lk1_d[k-6]`` and
  leaves on ``out_d[k]``. The scan stitch stage of the flow inserts the
  scan-out muxes on ``scan_en``; the RTL has none.
- Register groups with a common enable use clock gates through the wrapper
  ``gl_ckgate`` (kit ``sg13g2_slgcp_1``), test enable on ``scan_en``.

Unit interfaces (gunnlod_core)
------------------------------

All core-domain signals are on ``clk`` (core_clk after the test mux) and
``rst_n`` (core reset, synchronised). Valid/ready pairs transfer when both are
1 in a cycle.

gl_clkrst (u_clkrst)
  in ``core_clk, lk0_clk, lk1_clk, host_clk, ring_clk, rst_n, test_mode``;
  out ``clk_core, clk_lk0, clk_lk1, clk_host, clk_ring, rst_core_n,
  rst_lk0_n, rst_lk1_n, rst_host_n, rst_ring_n``.

gl_lrx (u_lrx0, u_lrx1)
  in ``lk_clk, lk_rst_n, lk_d[5:0], lk_frame, clk, rst_n, hit_pop,
  status_clear``; out ``hit_valid, hit_data[47:0], frame_err_cnt[7:0],
  overrun_cnt[7:0]``. ``hit_valid`` and ``hit_data`` show the FIFO head;
  ``hit_pop`` removes it.

gl_merge (u_merge)
  in ``l0_valid, l0_data[47:0], l1_valid, l1_data[47:0], link_en[1:0],
  lag_max[15:0], idle_max[15:0], status_clear, close_ready, free_valid,
  free_pos[1:0]``; out ``l0_pop, l1_pop``, the write pipe ``wr_valid,
  wr_bank[2:0], wr_addr[7:0], wr_data[47:0], wr_stamp[2:0], cycle[2:0]``
  (after the station), histogram ``inc_valid, inc_pos[1:0], inc_fine[9:0]``,
  close ``close_valid, close_flush, close_pos[1:0], close_coarse[11:0],
  close_count[9:0], close_flags[2:0]``, status ``late_cnt, overflow_cnt,
  busy_cnt, jump_cnt, forced_cnt`` (12 bits each).

gl_banks (u_banks)
  in the write pipe, ``rd_valid, rd_bank[2:0], rd_addr[7:0],
  status_clear``; out ``rd_ready`` (0 when a write takes the bank this cycle),
  ``rd_data_valid, rd_data[47:0]`` (a fixed number of cycles after an accepted
  read, in request order), ``lat_max[2:0], lat_viol[7:0]``.

gl_hist (u_hist, parameter NBINS)
  in ``inc_valid, inc_pos[1:0], inc_fine[9:0], pfx_start, pfx_pos[1:0]``;
  out ``pfx_busy, pfx_valid, pfx_group[3:0], pfx_offset[4*10-1:0],
  pfx_done``. ``pfx_offset`` carries the offsets of bins ``4*pfx_group`` ..
  ``4*pfx_group+3``.

gl_sort (u_sort, parameter NBINS)
  in the close port, hist prefix outputs, banks read port, ``sb_free[1:0]``;
  out ``close_ready, free_valid, free_pos[1:0], pfx_start, pfx_pos[1:0]``,
  read requests, slice buffer writes ``sb_wr_valid, sb_wr_sel, sb_wr_addr[8:0],
  sb_wr_data[47:0]``, descriptors ``desc_valid, desc_flush, desc_sel,
  desc_count[9:0], desc_flags[2:0]`` with ``desc_ready``.

gl_slicebuf (u_sbuf)
  in the slice buffer writes, descriptors, ``out_ready``; out ``desc_ready,
  sb_free[1:0]``, the scanner stream ``out_valid, out_flush, out_first,
  out_hit[47:0], out_count[9:0], out_flags[2:0]``. ``out_first`` marks a
  slice's first hit, which carries the slice's count and flags.

gl_coinc (u_coinc)
  in the scanner stream, ``veto_win[9:0], coinc_win[9:0], rec_ready,
  status_clear``; out ``out_ready``, records ``rec_valid, rec_header,
  rec_data[35:0]`` (a header record carries ``{coarse, 2'b00, count,
  9'b0, flags}``), ``vetoed_cnt[15:0]``.

gl_framer (u_framer)
  in ``clk, rst_n, rec_valid, rec_header, rec_data[35:0], host_clk,
  host_rst_n``; out ``rec_ready, out_d[11:0], out_frame, out_clk``.

gl_ring (u_ring)
  in ``ring_clk, ring_rst_n, ring_in, ring_load``, every status field;
  out ``ring_out``, every configuration field, ``status_clear`` (one core
  cycle).
