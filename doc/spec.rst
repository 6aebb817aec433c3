Gunnlod-EVB specification
=========================

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array.
It takes the hits of two 512-channel pulse-processor front-ends over two
serial links, sorts them by time in slices of one coarse-time tick, drops hits
near a guard-channel hit, tags coincidence groups, and sends the slices to a
host FPGA as a header and a stream of 36-bit events. The chip is built in IHP
SG13G2, runs its core at 117.5 MHz, and sits in a 56-lead QFN with 55 pads.

Every unit, the reference model and the testbench follow the rules in this
document exactly. What you see at the ports and registers, with the outcome of
every pair of requests that can meet, is given in the interface description.

Design
------

Data flow
~~~~~~~~~

A hit travels through these stages, one hit per core cycle in each:

1. A link receiver (``gl_lrx``, one a link) assembles eight 6-bit beats into a
   48-bit hit on the link clock and passes it into ``core_clk`` through an
   8-entry asynchronous FIFO.
2. The merge (``gl_merge``) takes the older of the two FIFO heads, judges the
   hit against the ring base, and writes it through a one-station pipe into
   the bank array (``gl_banks``, eight 256x48 single-port SRAMs). The ring
   holds four open slices, one in each ring position (two banks each).
3. The histogram (``gl_hist``) counts each written hit in the fine-time bin of
   its slice. When a slice closes, a prefix sum turns the counts into offsets.
4. The counting sort (``gl_sort``) reads the closed slice from its banks and
   writes each hit to its offset in the free one of two 512x64 slice buffers
   (``gl_slicebuf``). Each slice therefore leaves in bin order (36 bins of the
   fine time), and in arrival order within a bin.
5. The scanner (``gl_coinc``) reads the slice buffer, vetoes hits near a guard
   hit, and marks the start of each coincidence group.
6. The framer (``gl_framer``) sends a header for each slice and three beats for
   each event on the 12-bit output link, through an asynchronous FIFO into
   ``host_clk``.
7. The control ring (``gl_ring``) on ``ring_clk`` loads the configuration and
   reads the status counters.

The merge never stalls the links, which have no back-pressure: each hit that
is not sent is either vetoed or counted by cause.

Units
~~~~~

=================  ==========================  ================================================
module             instance                    function
=================  ==========================  ================================================
``gl_lrx``         ``u_lrx0``, ``u_lrx1``      link capture, framing, FIFO, error counts
``gl_merge``       ``u_merge``                 selection, judgement, slices, write pipe
``gl_banks``       ``u_banks``                 8 banks, write-over-read arbiter, latency monitor
``gl_hist``        ``u_hist``                  per-slice bin counters, prefix sum
``gl_sort``        ``u_sort``                  read pass and scatter into a slice buffer
``gl_slicebuf``    ``u_sbuf``                  2 ping-pong slice buffers, scanner stream
``gl_coinc``       ``u_coinc``                 veto stage, coincidence stage, records
``gl_framer``      ``u_framer``                output FIFO and link
``gl_ring``        ``u_ring``                  shift ring, configuration, status snapshot
``gl_clkrst``      ``u_clkrst``                test clock muxes, reset synchronisers
=================  ==========================  ================================================

The chip level ``gunnlod`` holds the pad ring and one instance ``u_core`` of
``gunnlod_core``, whose ports carry the chip's port names one to one.

Ports and pads
--------------

=============  =====  ====  =====  ==============  ===============================================
port           dir    bits  side   clock           timing at the pad
=============  =====  ====  =====  ==============  ===============================================
``lk0_clk``    in     1     West   (clock)         forwarded by front-end 0, 100 MHz
``lk0_frame``  in     1     West   ``lk0_clk``     input delay 1.0 ns min, 4.5 ns max
``lk0_d``      in     6     West   ``lk0_clk``     input delay 1.0 ns min, 4.5 ns max
``lk1_clk``    in     1     West   (clock)         forwarded by front-end 1, 100 MHz
``lk1_frame``  in     1     West   ``lk1_clk``     input delay 1.0 ns min, 4.5 ns max
``lk1_d``      in     6     West   ``lk1_clk``     input delay 1.0 ns min, 4.5 ns max
``out_d``      out    12    East   ``out_clk``     output delay 4.0 ns, 8 pF load
``out_frame``  out    1     East   ``out_clk``     output delay 4.0 ns, 8 pF load
``out_clk``    out    1     East   (clock)         ``host_clk`` forwarded in phase, 8 pF load
``host_clk``   in     1     East   (clock)         from the host, 100 MHz
``core_clk``   in     1     South  (clock)         117.5 MHz
``rst_n``      in     1     South  asynchronous    synchronised on chip, low active
``test_mode``  in     1     South  static          0 in functional use
``scan_en``    in     1     South  static          0 in functional use
``ring_clk``   in     1     South  (clock)         10 MHz
``ring_in``    in     1     South  ``ring_clk``    45 ns to the ring clock
``ring_load``  in     1     South  ``ring_clk``    45 ns to the ring clock
``ring_out``   out    1     South  ``ring_clk``    45 ns to the ring clock
=============  =====  ====  =====  ==============  ===============================================

- The 39 signal pads, 4 core supply pairs and 4 I/O supply pairs make 55
  pads: 16 on the west side, 17 on the east, 12 on the south and 10 on the
  north.
- The east side holds its 15 signals in the middle of the side, beside the
  framer, with one I/O supply pair among the outputs.
- The south side holds its 8 signals, one core pair and one I/O pair at its
  east end. The north side holds 3 core pairs and 2 I/O pairs at its east end.
- Leads are numbered counter-clockwise from pin 1 at the top of the west
  side, 14 a side. A pad bonds to a lead of its own side or at most two leads
  round a corner. VDD and VSS of a pair sit side by side. The one unbonded
  lead is a corner lead.
- Outputs use ``sg13g2_IOPadOut30mA`` unless the slow-corner output delay
  proves the 16 mA pad enough.

Clocks and modes
----------------

=============  ===========================  =============  ============  ==============
clock          period                       setup uncert.  hold uncert.  source
=============  ===========================  =============  ============  ==============
``core_clk``   8.51 ns (117.5 MHz)          0.256 ns       0.05 ns       south pad
``lk0_clk``    10.0 ns                      0.30 ns        0.05 ns       west pad
``lk1_clk``    10.0 ns                      0.30 ns        0.05 ns       west pad
``host_clk``   10.0 ns                      0.30 ns        0.05 ns       east pad
``out_clk``    10.0 ns, from ``host_clk``   0.30 ns        0.05 ns       east pad (out)
``ring_clk``   100 ns                       3.0 ns         0.05 ns       south pad
=============  ===========================  =============  ============  ==============

- The five input clocks are mutually asynchronous. Each crossing is bounded
  by a maximum delay of one destination period at most, and hold is not timed
  across it. A Gray-pointer crossing is bounded below the shorter of its two
  periods, less the launch-clock skew.
- Corners: slow 1.08 V 125 C, fast 1.32 V -40 C and typical 1.20 V 25 C. Setup
  and hold are timed and repaired at every corner with 5% on-chip variation.

=========  ===========  =========  ============================================
mode       test_mode    scan_en    clocks
=========  ===========  =========  ============================================
func       0            0          as in the table above
shift      1            1          every domain on ``core_clk`` at 40 ns (25 MHz),
                                   setup uncertainty 1.2 ns
capture    1            0          every domain on ``core_clk`` at 40 ns
=========  ===========  =========  ============================================

Reset
-----

- ``rst_n`` is asserted low asynchronously and released through a two-stage
  synchroniser in each domain (core, lk0, lk1, host, ring).
- Minimum ``rst_n`` low time: 13 ns in functional use, with the clocks
  running or stopped, and 35 ns in test mode (derived below).
- Every domain enters reset at once when ``rst_n`` falls. Each domain leaves
  reset on the second rising edge of its own clock after ``rst_n`` rises. With
  every clock running, the whole chip is out of reset 200 ns after the release.
- No port accepts a transfer while the logic behind it is in reset. A link
  accepts a frame beat from the third rising edge of its clock after ``rst_n``
  rises. A hit whose frame beat comes earlier is lost without a count, and its
  remaining beats are idle beats. The ring accepts a shift or a load from the
  third rising edge of ``ring_clk``. The output link is idle (``out_frame =
  0``, ``out_d = 0``) from ``rst_n`` falling until the first record after the
  release.

A domain whose clock is stopped stays in reset after ``rst_n`` rises, until
its clock gives two edges. That is how one domain is in reset alone:

=======================  ==============================================================
domain in reset          what the others see
=======================  ==============================================================
core                     Slices, sort, scanner, counters and configuration are at their
                         reset values. A completed hit is not passed to the core and is
                         not counted. The ring refuses loads. The output link is idle.
lk0 or lk1               The link's FIFO is empty. The link delivers no hit and no
                         count. An enabled link holds slices open only until
                         ``lag_max`` runs out once the other link has passed them.
host                     The output link is idle. The scanner waits on the full output
                         FIFO, and new hits in a still-busy ring position are dropped
                         and counted (busy).
ring                     No load is accepted. The configuration keeps its reset values,
                         ``pileup_veto`` = 0 included, until the first accepted load.
=======================  ==============================================================

Because every flip-flop resets asynchronously, ``rst_n`` clears a domain whose
clock is stopped as well. Once that domain leaves reset, its ports count their
edges from the restart of its clock: a link accepts a frame beat from the third
rising edge of its clock after the restart, and the ring a shift or a load from
the third rising edge of ``ring_clk``. A transfer into the core also waits until
the core has left reset and the other domain has seen it. A hit reaches the
core only if its eighth beat comes on or after the second rising edge of its
link clock after the core leaves reset, and earlier hits are lost without a
count. A load is refused until the third rising edge of ``ring_clk`` after the
core leaves reset.

With every clock running, a reset clears every hit in flight and every
configuration and status register, and the chip starts again as after
power-up: the next hit loads the ring base.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every flip-flop, synchroniser stage and partner flag resets asynchronously.
``rst_n`` therefore needs no clock edge while it is low. Both ends of every
crossing are cleared at the same moment and restart from their reset values. No
pipeline or handshake has to drain during the pulse. The pulse only has to
reach the clear of every reset synchroniser and be long enough there:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Quantity
     - Value
     - Source
   * - Assertion from the ``rst_n`` pin to the clear of every synchroniser,
       latest
     - 8.51 ns
     - bound in the constraints (1.0 ns pad, 7.51 ns core)
   * - Release on the same path, earliest
     - 0 ns
     - not bounded below (no removal check)
   * - ``RESET_B`` minimum low pulse of ``sg13g2_sdfrbpq_1`` and ``_2``
     - 4.14 ns
     - kit Liberty, slow corner, at the 2.51 ns slew limit
   * - Minimum ``rst_n`` low time, functional
     - 12.65 ns, so 13 ns
     - 8.51 - 0 + 4.14 ns

Each domain's own logic, and each partner flag that watches it, stays in
reset from the assertion until the second edge of the domain's clock after the
release, which is longer than the pulse. The crossings set when each port
accepts again, not the length of the pulse:

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - What is cleared
     - Clocks
     - Depth and length
     - Cleared by
   * - Reset synchronisers
     - each domain
     - 2 stages
     - ``rst_n``
   * - Domain logic
     - its own clock
     - released on the 2nd edge: at most 17.0 ns (core), 20 ns (links,
       host), 200 ns (ring)
     - its synchroniser
   * - Partner flags (``u_sync_*_alive``)
     - the reader's clock
     - 2 stages, cleared within 8.51 ns (constraint bound)
     - the writer domain's synchronised reset
   * - Link FIFO
     - ``lkN_clk`` to ``core_clk``
     - hit 80 ns, pointer 2 core stages (17.0 ns)
     - both pointers and the storage
   * - Load handshake
     - ``ring_clk`` to ``core_clk`` and back
     - toggle 3 core cycles (25.5 ns), acknowledge 2 ring stages (200 ns)
     - toggle, acknowledge and their synchronisers
   * - Output FIFO
     - ``core_clk`` to ``host_clk``
     - 2 host stages (20 ns)
     - both pointers

A domain held in reset by its stopped clock needs the same 13 ns of ``rst_n``.
It stays in reset until the second edge after its clock restarts, however long
the clock stays stopped.

In test mode the synchronisers are bypassed and ``rst_n`` drives the clear of
every flip-flop through the domain reset trees. It is then a test input timed
on ``core_clk`` at 40 ns with an input delay of 0 to 10.0 ns. The assertion
therefore reaches the last clear within 40 - 10.0 = 30.0 ns. With the release
again bounded only by 0 ns and the 4.14 ns pulse, the minimum is 34.14 ns,
rounded up to 35 ns. If your tester changes ``rst_n`` once a shift cycle, the
pulse is 40 ns.

The testbench holds ``rst_n`` low for 400 ns in its functional resets and for
13 ns in half of the release sweeps of the ``domain_resets`` run. Its one
test-mode pulse, in the ``reset`` run, lasts 40 ns, one shift cycle.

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
by their difference modulo 2^22 read as a signed number, and ``|t_a - t_b|`` is
that difference's magnitude.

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
- Hits of one link may follow back to back (8 beats, 80 ns). Each front-end
  sends its hits in coarse-time order.

Merge and slices (gl_merge)
---------------------------

The state is ``base`` and ``base_valid``. Each link has a watermark ``wm[L]``
with ``wm_valid[L]`` and a held hit ``held[L]`` with ``held_valid[L]``. Each
ring position ``q`` (0..3) has a hit count ``count[q]`` (0..512) and
``busy[q]``.

Slice ``s`` lives in ring position ``q = s mod 4``. Banks ``2q`` and ``2q+1``
hold its hits 0..255 and 256..511. Hit number ``k`` goes to bank ``2q +
k[8]`` at address ``k[7:0]``.

Selection. Each core cycle the merge takes at most one hit. It takes from the
link whose FIFO head is older, comparing the two coarse times by their
difference modulo 4096 read as signed. On a tie it takes link 0. A hit from a
link whose ``link_en`` bit is 0 is popped and discarded without a count. It is
not taken and does not restart the idle timer.

Judgement of a hit with coarse time ``c`` from link ``L``:

1. With ``base_valid = 0`` the hit loads ``base = c`` and is written. While
   ring position ``c mod 4`` is still busy from an earlier slice, the merge
   waits and takes no other hit, and writes the hit once that position's sort
   pass has ended. The waiting hit has left its link's FIFO and is written even
   if a load disables its link meanwhile, unless it is a held hit (see Link
   enable).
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
   and then ``n`` is judged normally, after any close that the held hit's
   write makes due.
2. If it is still far ahead and ``(c_n - c_held) mod 4096 < 2048`` (``n`` is at
   the same time or later), the jump is confirmed: every open slice is
   closed (a forced close, ``forced_cnt`` counts the event), a flush token
   follows them, ``base = c_held``, the other link's watermark is
   invalidated, the held hit is written, and then ``n`` is judged normally.
   The held hit is written as in step 1 of the judgement: it waits while its
   ring position is still busy.
3. Otherwise the held hit is dropped and counted in ``jump_cnt``, and ``n`` is
   judged normally.

The open slices are the four slices ``base`` to ``base + 3``. A forced close
closes them in that order, each as a normal close (a slice with hits goes to
the sort, an empty one sends a flush token). A forced close and the writes that
follow it are complete before the merge judges any other hit.

Close. Slice ``base`` closes when ``base_valid`` and either

- every enabled link ``L`` has ``wm_valid[L]`` and ``wm[L]`` past ``base``
  (``(wm[L] - base) mod 4096`` in 1..2047), or
- some enabled link has passed ``base`` for ``lag_max`` core cycles
  (the lag timer restarts at each close).

The first condition needs at least one enabled link. The lag timer counts the
core cycles in which at least one enabled link has passed ``base``, and stays
at 0 while none has. It stops at 65,535: with ``lag_max`` 65,535 it holds there
in each cycle in which the close cannot fire (a close waiting for the close
queue, or a forced close under way). A hit that the merge would judge in the
cycle in which ``base`` closes is judged after the close. A hit of slice
``base`` is therefore late, and a hit of slice ``base + 4`` falls in the closed
slice's position.

At most one slice closes per cycle. A closed slice with ``count > 0`` goes to
the sort and ``busy[q]`` is set until the sort's read pass over its banks ends.
An empty slice sends a flush token instead. Then ``base`` steps by one. The
sort starts a slice's read pass no earlier than 4 cycles after its close, when
every write in flight has landed.

Close queue. Each close, a slice or a flush token, takes an entry of the
sort's close queue, and then of the slice buffer's descriptor queue:

- Close queue: 8 entries, each from its close until the slice buffer takes its
  descriptor.
- Descriptor queue: 4 entries, each until the slice's first beat has left for
  the scanner and its last read is issued (a flush token until it leaves).
- The merge's close register: 1 close, from the cycle after its close until
  the close queue has room for it.

With the output stalled, 12 closes fill the two queues and the 13th waits in
the merge's close register. While it waits:

- No slice closes. ``base`` stays at the slice after the waiting close, and the
  lag timer runs on to its stop at 65,535.
- The merge judges hits against that ``base`` by the rules above. A hit of a
  ring position whose slice is still sorting is dropped and counted in
  ``busy_cnt``, a hit of a free position is written, and a far-ahead hit is
  held.
- An idle flush or a confirmed jump starts as usual, and each of its closes and
  its flush token waits for the close register in turn.
- The waiting close enters the close queue in the first cycle in which the
  queue has room, and closes resume in order.

Idle flush. The idle timer counts core cycles in which no hit is taken. When
it reaches ``idle_max``: every open slice closes (a forced close, counted in
``forced_cnt`` when at least one slice had hits), a flush token follows,
``base_valid`` and both ``wm_valid`` clear, and each held hit is then judged as
a new hit (so a held hit loads the base). ``idle_max`` is set above
``lag_max``.

The idle timer restarts at each hit taken and at each idle flush. With no slice
open and no hit held, an idle flush changes nothing. A close due in the cycle
in which the idle timer reaches ``idle_max`` goes first, and the flush follows
in the next cycle. A hit taken in the close's cycle restarts the idle timer,
and no flush follows. When both links hold a hit, the older one (coarse time
compared as in the selection, link 0 on a tie) is judged first.

The idle timer runs during a base-load wait (Judgement step 1). A flush that
falls due then follows in the cycle after the waiting hit's write, unless a hit
is taken in the write's cycle, and closes that hit's slice with flag bit 1. A
later hit of that slice loads the base again, as after any idle flush.

Link enable. A load that clears ``link_en[L]`` also clears ``wm_valid[L]`` and
discards ``held[L]`` without a count. A link that is enabled again starts with
no watermark. It holds slices open once its first hit is written.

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

- Bin of a hit: ``bin = (fine * NBINS) >> 10``. NBINS is 16..48, and the chip
  is built with NBINS = 36 (the ``NBINS`` parameter of ``gunnlod_core``). Bin
  ``b`` then starts at fine time ``ceil(1024 * b / 36)``. Of the 36 bins, 16
  are 29 fine units wide and 20 are 28 wide.
- Each position has NBINS 10-bit counters in flops, counting written hits.
- At close the prefix sum reads and clears the position's counters, 4 bins a
  cycle in ``(NBINS + 3) / 4`` groups (9 at NBINS 36), into an offset array:
  ``offset[b] = sum of count[0..b-1]``. Two offset arrays let the prefix of
  the next closed slice run during the current slice's read pass.
- The read pass reads the slice's hits in bank address order (arrival order),
  one a cycle when the bank is free (a write always wins, and a read that loses
  retries the next cycle), and writes each to the free slice buffer at
  ``offset[bin]``, then increments ``offset[bin]``. Within a bin the order is
  arrival order, not fine-time order: at NBINS 36, fine 20 and fine 5 share bin
  0, and the one that the merge took first leaves first.
- Timing, in core cycles after the cycle in which the merge closes the slice.
  The prefix starts 2 cycles later and reads one group a cycle, and the next
  slice's prefix may start in the cycle of the last group. The read pass
  starts 2 cycles after the last group, reads one hit a cycle, and the next
  read pass may start in the cycle after its last read. The last hit returns
  4 cycles after its read, and the next cycle frees the ring position and the
  offset array. With the sort idle at the close, the position is therefore
  busy for ``(NBINS + 3) / 4 + hits + 9`` cycles after the close (21 cycles,
  179 ns, for 3 hits at NBINS 36).
- An offset array and its slice buffer take the next slice but one. The prefix
  of slice ``n + 2`` therefore waits until the position of slice ``n`` is free.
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

Pile-up veto (release 1.2). With ``pileup_veto`` at 1, a non-guard hit with
its pile-up flag (hit bit 0) set is vetoed as well, on the value that
``pileup_veto`` holds in the core cycle in which the hit leaves the window.
With ``pileup_veto`` at 0 the flag only rides in the event, as in release 1.1.

- A pile-up hit that also lies near a guard hit is vetoed once and counts
  once in ``vetoed_cnt``.
- A vetoed pile-up hit is a vetoed hit in every other rule: it sends no record
  and does not enter the coincidence history. It neither starts a group nor
  joins one, and the sent hits after it are judged against the sent hits alone.
  It still counts as a stream position.
- A pile-up hit vetoes no other hit. Only guard hits do. A guard hit with
  its pile-up flag set is a guard hit and counts once.
- A slice whose hits are all vetoed, by guard hits, by ``pileup_veto`` or by
  both, sends its header alone.
- With ``pileup_veto`` at 1, no event leaves with its pile-up bit set.
- A load that changes ``pileup_veto`` is taken on one core edge, with the other
  configuration fields (Control ring). Every hit that leaves the window from
  that edge on is judged with the new value, every hit that left before it with
  the old one. The window holds the last 8 hits of the stream until more hits
  or a flush token push them out. Those 8 hits, the last hits of earlier
  slices, are therefore judged with the new value, as are all hits that reach
  the scanner after the load. A slice whose hits are in the window at the load
  splits there: with the stream waiting, its hits before the last 8 of the
  stream see the old value and the rest the new one.
- ``pileup_veto`` is 0 after a reset until the first accepted load: ``rst_n``
  clears the ring's shadow bit and the core's configuration bit, and every
  domain enters reset when it falls, whichever domain stays in reset longer
  (Reset). A load is refused until the third rising edge of ``ring_clk`` after
  the core leaves reset. The first load on or after that edge sets the bit.
- ``vetoed_cnt`` counts pile-up vetoes, hits vetoed near a guard hit and guard
  hits together, in one 16-bit wrapping counter. With the bit at 1 no counter
  and no event gives the number of pile-up hits. The rate of rejected pile-up
  therefore cannot be told from the guard channels' rate. A separate pile-up
  counter is a base-layer change.
- A switch at a known slice boundary: the host pauses the front-ends' hits
  until an idle flush (``idle_max`` core cycles after the last hit) has
  emptied the window and the last slice's records have left the output link,
  then loads, then resumes. Every hit before the pause is judged with the old
  value and every hit after it with the new one. A load while hits flow
  applies the new value to the last 8 hits of the stream as well, which can
  belong to slices closed up to ``idle_max`` cycles earlier (69.7 us at the
  reset value, 558 us at 65,535), and the output does not show which value a
  hit saw.

Coincidence stage. Over the surviving (sent) stream of a segment, hit ``k`` has
``group_start = 0`` when one of the previous 8 sent hits ``m`` of the same
segment has ``|channel_k - channel_m| <= 1`` and ``|t_k - t_m| <= coinc_win``.
Otherwise ``group_start = 1``. The host rebuilds the groups from channel and
time by this rule.

A flush token empties the veto window in order and clears the coincidence
history.

Positions count every hit of the stream, guard and vetoed hits included.
Because times compare as ``{coarse, fine}``, both windows reach across the
boundary between two consecutive slices unless a flush token lies between them.
A hit leaves the veto window when the eighth hit after it arrives or a flush
token empties the window. The last hits of a slice therefore wait for the next
slice or for the next flush token.

Output link (gl_framer)
-----------------------

- Data and strobe launch on the rising edge of ``host_clk``. ``out_clk`` is
  ``host_clk`` forwarded in phase, and the host captures on its rising edge.
- A record is three 12-bit beats, most significant first.
- Header: ``coarse[11:0]``, then ``{2'b00, hit count[9:0]}``, then ``{9'b0,
  flags[2:0]}``, with ``out_frame`` 1 on all three beats. The hit count is the
  number of hits sorted in the slice.
- Event: the 36-bit event, with ``out_frame`` 1 on the first beat only.
- Idle: ``out_frame = 0`` and ``out_d = 0``.
- A slice's header is sent when its first hit leaves the veto stage, sent or
  vetoed. Every slice with hits therefore has exactly one header, and events
  follow their own slice's header.
- Records cross into ``host_clk`` through an asynchronous FIFO, which
  back-pressures the scanner.
- An empty slice sends nothing. A slice whose hits are all vetoed sends its
  header alone.
- A record written into the output FIFO while ``host_clk`` is stopped leaves
  on the third rising edge of ``host_clk`` after the clock restarts, and the
  records waiting behind it follow without a gap.

Control ring (gl_ring)
----------------------

- A 128-bit shift register ``sr`` on ``ring_clk`` (rising edge). Each cycle
  with ``ring_load = 0`` performs ``sr <= {sr[126:0], ring_in}``, and
  ``ring_out = sr[127]``.
- A cycle with ``ring_load = 1`` does not shift. It copies ``sr`` into the
  configuration shadow and loads ``sr`` with the status holding register.
- The load toggles a flag into ``core_clk``. There the core copies the shadow
  into the configuration registers, copies every status counter into the
  holding register, clears the counters if ``clear_status`` was set, and
  toggles an acknowledge back. A read therefore returns the snapshot of the
  previous load. Loads must be at least 8 ``ring_clk`` cycles apart.
- The snapshot holds each counter as it stood before the cycle of the copy.
  With ``clear_status`` the counter restarts from the events of that cycle. No
  event is lost or counted twice.
- A load while the previous handshake is still open, or while the core is in
  reset, is refused. ``sr`` holds for that cycle and nothing else changes.
- A value shifted in most significant bit first is in place after 128
  shifts. The bits that leave on ``ring_out`` are the previous content, most
  significant first, and enter the next chip's ring.
- The configuration is write-only. No read returns it, and status bits
  127:119 read 0. A load is known to be in force only from the load rules:
  at least 8 ``ring_clk`` cycles after the previous load, from the third
  rising edge of ``ring_clk`` after the core leaves reset, and on a chip of
  the release that has the field (release 1.1 ignores bit 55, and no
  register gives the release). A refused load is not reported, but ``sr``
  holds for its cycle, and the next 128 shifts return the word that was
  shifted in, not a snapshot. A word with a reserved bit of 127:119 set
  therefore shows a refused load at the next read. That bit reads back 1,
  and a snapshot has it 0.
- ``vetoed_cnt`` wraps at 65,536 and steps at most once per hit. At the links'
  rated 25 Mhits/s it passes 65,535 steps in 65,535 / 25e6 = 2.62 ms (2.54 ms
  with both link clocks 3% fast). Snapshots at most 2.62 ms apart therefore
  give every count as the difference of two reads, modulo 65,536.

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
55         pileup_veto   0      veto non-guard hits with the pile-up flag
                                (release 1.2)
127:56     reserved      0      ignored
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
118:103    vetoed_cnt     vetoed, pile-up vetoed and guard hits,
                          wrapping
127:119    0
=========  =============  =====================================

At the default ``lag_max`` (1024 cycles) a slice waits at most 8.7 us for a
lagging link. At the default ``idle_max`` (8192 cycles) the chip flushes after
69.7 us without a hit.

Throughput
----------

- The links offer at most 25 Mhits/s together (one hit every 4.7 core cycles).
  Each link alone can send one hit every 80 ns (12.5 Mhits/s).
- The merge, the write pipe and the scanner each move one hit per core cycle
  (117.5 Mhits/s).
- The sort takes a new slice every ``max((NBINS + 3) / 4, hits + 1)`` core
  cycles, and two slices of the same size take at least ``(NBINS + 3) / 4 +
  hits + 7`` cycles, because the two offset arrays alternate. A slice of 3 hits
  costs 9.5 cycles (81 ns) at NBINS 36 and 12 cycles (102 ns) at NBINS 48,
  where the prefix reads 12 groups. Slices of 3 hits arrive every 120 ns (14.1
  cycles) at 25 Mhits/s, and the sort keeps up at every NBINS from 16 to 48.
- Throughput does not depend on NBINS from 16 to 48 within this envelope:
  slices of 3 hits or more each at 25 Mhits/s, neither link more than 110 ns
  behind the other, and no output back-pressure. Outside it NBINS sets the
  limit. Slices of 2 hits every 80 ns (9.4 cycles, half of them guard hits or
  more, so that the output link keeps up) lose no hit at NBINS 16, 32 and 36,
  and lose about half of them busy at 48. The formula above puts the limit
  between 36 and 37. The link skew that 3-hit slices tolerate falls from
  200 ns at NBINS 16 to 110 ns at 48, the latter read on the testbench's clock
  phases alone (see Timing-dependent outputs).
- The output link carries one record in 30 ns, 33.3 Mrecords/s. A slice of
  ``n`` hits needs ``n + 1`` records. The link therefore carries 25 Mhits/s
  when the slices hold 3 hits or more on average (4 records in 120 ns, exactly
  its rate). Vetoed and guard hits send no record.
- The throughput figure (``sustained_mhits``) is the rate of hits delivered
  at the output pins, in Mhits/s, measured in the ``rate`` run, in which no
  hit may be lost. It is the least-squares slope of the hits delivered before
  each slice header against that header's arrival, over the steady window
  (the 11th slice received to the 11th before the last), printed to 0.001
  Mhits/s. A header's arrival moves by up to one ``core_clk`` and one
  ``host_clk`` period (18.5 ns) with the clocks' phases, 0.03% of the 61.8 us
  window. The figure therefore resolves about 0.008 Mhits/s.
- The ``rate`` run offers more than the links' 25 Mhits/s. The testbench
  runs both link clocks at 9.709 ns (103.0 MHz) and offers each hit at
  0.9709 of its stimulus time, 25.749 Mhits/s back to back, in slices of
  10 hits with no guard hits. The RTL delivers 25.746 Mhits/s with none of
  its 1,800 hits lost.
- A hit lost in the ``rate`` run fails it: the events sent must equal the
  hits offered, and every drop counter must read 0. The run then prints no
  figure.
- The ``workload`` and ``short_slices`` runs offer exactly 25 Mhits/s and
  fail below 99.8% of the offered rate. They print no figure, because at the
  links' own rate a delivered rate reads above 25 Mhits/s only by noise. The
  ``workload`` run gives the activity for power.
- For slices of 10 hits the output link sets the limit: 1.1 records a hit
  at 33.3 Mrecords/s is 30.3 Mhits/s. With link clocks at 8.0 ns
  (31.25 Mhits/s offered) the ``rate`` run loses 20 of 1,800 hits busy and
  fails.
- The ``rate_envelope`` run holds the output link at its capacity: slices
  of 3 hits at 25.0 Mhits/s on 10.0 ns link clocks, 1,800 hits, no guard
  hits. Its figure (``envelope_mhits``) counts the events seen at the
  output pins between the steady window's first and last headers, over the
  time between them. The RTL delivers 25.000 Mhits/s with none of its
  1,800 hits lost. At 3-hit slices no margin stands: on link clocks of
  9.709 ns the same run loses 52 hits busy and delivers 24.809 Mhits/s.

Link clocks of the rate run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The requirements give the link clocks at 100 MHz, with no tolerance
  stated, and the links' rate as at most 25 Mhits/s. The ``rate`` run lies
  3% above both to show the margin, and the chip's timing holds there as
  below.
- The constraints time ``lk0_clk`` and ``lk1_clk`` at 10.0 ns with 0.30 ns
  setup uncertainty. At 9.709 ns each setup path launched or captured on a
  link clock, the link inputs included, loses 0.291 ns. Hold does not change.
- The worst link-clock setup slack at the slow corner in func is +2.156 ns at
  the chip (``lk1_frame`` to the core's pin) and +2.327 ns in the core
  (``lk1_frame`` to ``u_lrx1/beat_frame``), which become +1.865 and +2.036 ns
  at 9.709 ns. These are the sign-off timing checks of both levels in the
  release 1.1 run (commit 00bb808, ``make signoff``).
- The link FIFOs' Gray-pointer paths are bounded at the shorter of the link
  and ``core_clk`` periods less the skew allowance. ``core_clk`` (8.51 ns)
  sets that bound at both link periods.

Timing-dependent outputs
------------------------

These outputs depend on timing that the host and the front-ends do not control.
On the testbench's clocks the reference model follows the merge, the closes and
the sort cycle by cycle. It predicts busy drops exactly when the output does
not back-pressure. It predicts the other outputs only approximately. If you
write a test that checks them exactly, keep a margin of at least 1 us from each
boundary below.

- Busy drops: a hit is dropped busy when its ring position is still sorting the
  slice four before it. A slice closes only when the later link has passed it.
  Link skew therefore shortens the time between a position's close and its next
  hit. The table gives the largest delay ``D`` of link 1 behind link 0 with no
  busy drop at 25 Mhits/s, the links sending alternately, without output
  back-pressure, at NBINS 36. It comes from RTL runs of 300 slices in 10 ns
  steps of ``D``.

  ==========  ============  ===========  ==================================
  hits        slice length  tolerated D  first busy drops
  ==========  ============  ===========  ==================================
  3           120 ns        150 ns       160 ns, 18 of 900 hits
  4           160 ns        230 ns       240 ns, 159 of 1,200 hits
  5           200 ns        380 ns       390 ns, 124 of 1,500 hits
  6           240 ns        450 ns       460 ns, 114 of 1,800 hits
  8           320 ns        670 ns       680 ns, 113 of 2,400 hits
  10          400 ns        890 ns       900 ns, 6 of 3,000 hits
  ==========  ============  ===========  ==================================

  With 3 and 4 hits a slice the same runs tolerate 200 and 270 ns at NBINS 16,
  160 and 230 ns at 32, and 110 and 200 ns at 48. With link 0 behind link 1 at
  NBINS 36 they tolerate 160 ns (3 hits) and 310 ns (4 hits). Each tolerated
  delay holds at any phase of the five clocks, except the NBINS 32 and 48
  figures, which were read on the testbench's clock phases alone. The counts
  of first busy drops are those of the testbench's phases.
- Busy drops further beyond the tolerance hold the base back. A hit dropped
  busy does not move its link's watermark. The slice before it stays open,
  and the earlier link's next slice is 4 ahead of the base. Its first hit is
  held and its second confirms a jump, which force-closes every open slice
  (flag bit 1, ``forced_cnt``), and the later link's hits of those slices are
  late. With 3 hits a slice at NBINS 36 this starts at ``D`` = 250 ns (31
  forced closes and 59 late drops of 900 hits).
- Lag closes: the cycle in which ``lag_max`` runs out. Flag bit 0 and the late
  drops of a link that lags by close to ``lag_max`` depend on it.
- Idle flush: the cycle in which ``idle_max`` runs out. Whether a hit that
  arrives after about ``idle_max`` cycles of silence joins the open slices
  depends on it.
- Merge order: the order of two hits of different links that reach the merge
  within a few core cycles of each other. It sets their order inside one bin
  and, in a full slice, which of them is the 513th hit.
- Configuration loads: a load reaches the core 2 to 3 core cycles after its
  ``ring_clk`` edge. Hits taken from the next cycle use the new ``link_en``,
  and scanner decisions made from the next cycle use the new windows and the
  new ``pileup_veto``. If your test changes ``pileup_veto``, load it while
  the scanner waits, so that every hit leaves the window at least 1 us from
  the load.
- Status snapshots taken while hits flow.
- Record timing on the output link, and how long the last hits of a slice
  wait in the veto window.
- FIFO overruns, which do not occur at the rates in this specification.

Scan and test
-------------

- ``test_mode = 1``: kit clock muxes ``u_tm_lk0``, ``u_tm_lk1``, ``u_tm_host``,
  ``u_tm_ring`` put every domain on ``core_clk``, and the reset synchronisers
  are bypassed.
- Scan: 8 chains. Chain k enters on ``lk0_d[k]`` (k < 6) or ``lk1_d[k-6]`` and
  leaves on ``out_d[k]``. The scan stitch stage of the flow inserts the
  scan-out muxes on ``scan_en``, and the RTL has none.
- Register groups with a common enable use clock gates through the wrapper
  ``gl_ckgate`` (kit ``sg13g2_slgcp_1``), test enable on ``scan_en``.
- Every flop is a scan flop. A chain that changes clock domain does so through
  a lockup latch. ``test_mode`` and ``scan_en`` are static in functional use.

Physical plan
-------------

The core ``gunnlod_core`` is one hardened block. Its floorplan follows the
path of a hit: in on the west side, up into the bank array in the north,
down into the logic band for the sort, into the slice-buffer pair in the
south, and out on the east side. Every figure below is that of the routed
core at NBINS 36 of the release 1.1 run (commit 00bb808, ``make signoff``),
whose whole sign-off passed, or of its placed core where a figure says so.
Release 1.0's figures stand only as the before of a comparison.
Coordinates are in um from the block's lower-left corner.

Outline
~~~~~~~

============================  ==============================================
item                          value
============================  ==============================================
block (abstract)              1675.68 x 1678.32 um, 2.81 mm2
core area                     1660.32 x 1663.20 um at (7.68, 7.56)
margin, x                     7.68 um (16 tracks of 0.48 um)
margin, y                     7.56 um (18 tracks of 0.42 um)
cell area, scan flops         674,189 um2 (30,064 logic cells, 2,105 buffers)
macro area                    867,004 um2 (8 x 70,850 + 2 x 150,102 um2)
utilisation                   55.8% floorplan, 57.5% placed, 59.0% routed
chip die                      2480 x 2480 um, core at (401.28, 399.00) um
============================  ==============================================

- The side is derived from the area at 56% utilisation:
  sqrt((674,189 + 867,004) um2 / 0.56) = 1,659.0 um.
- Every flip-flop counts at its scan twin's area (63.5 um2 in place of
  49.0 um2), since the twins are what is placed. The 7,046 flip-flops add
  102,000 um2 to the synthesized cells.
- The side is rounded up to whole sites (0.48 um) across and whole rows
  (3.78 um) up: 1,660.32 x 1,663.20 um.
- The macro plan sets a floor of 1,432.0 um: the bank array's height (659.32
  um), the slice-buffer band (472.68 um) and a logic band of 300 um. Across,
  the array and its halos need 1,312.96 um. The area sets the side, and the
  logic band is 531.20 um tall.
- The outline is fixed at RTL freeze.

Macros
~~~~~~

=========  ============  ===========  ==========================  ===========
macro      kit view      orientation  lower-left to upper-right   pins face
=========  ============  ===========  ==========================  ===========
B0         256x48        R0           (191.52, 1551.98) to        down
                                      (788.00, 1670.76)
B1         256x48        R0           (888.00, 1551.98) to        down
                                      (1484.48, 1670.76)
B2         256x48        MX           (191.52, 1343.20) to        up
                                      (788.00, 1461.98)
B3         256x48        MX           (888.00, 1343.20) to        up
                                      (1484.48, 1461.98)
B4         256x48        R0           (191.52, 1220.22) to        down
                                      (788.00, 1339.00)
B5         256x48        R0           (888.00, 1220.22) to        down
                                      (1484.48, 1339.00)
B6         256x48        MX           (191.52, 1011.44) to        up
                                      (788.00, 1130.22)
B7         256x48        MX           (888.00, 1011.44) to        up
                                      (1484.48, 1130.22)
SB0        512x64        R0           (445.44, 288.90) to         down
                                      (1229.92, 480.24)
SB1        512x64        MX           (445.44, 7.56) to           up
                                      (1229.92, 198.90)
=========  ============  ===========  ==========================  ===========

- 256x48 is ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x 118.78 um.
  512x64 is ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um.
- Each SRAM has its signal pins on one long edge: 108 used on a bank
  (48 ``A_DIN``, 48 ``A_DOUT``, 8 ``A_ADDR``, clock, enables), 141 on a
  slice buffer. Bit masks, ``A_DLY`` and the BIST pins are tied at the
  macro.
- Rows stop 10 um short of every SRAM (halo).
- The SRAMs block Metal1 to Metal4. Only Metal5 and TopMetal1 cross them.

Bank array, channels and spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two columns of four banks across the north edge, 1,292.96 x 659.32 um,
  centred.
- Channel A (90 um) lies between B0/B1 (pins down) and B2/B3 (pins up).
  Channel B (90 um) lies between B4/B5 and B6/B7. Each channel serves the
  pins of four banks.
- B2/B3 and B4/B5 stand back to back, 4.2 um apart, with no pins between
  them.
- The spine (100 um) runs between the columns and joins both channels to
  the logic band.
- A channel holds its banks' write registers, the write-over-read arbiter,
  the read capture flops and the 4:1 read mux at the spine.
- A 90 um channel keeps 70 um of rows inside its halos, 18 rows. It offers
  214 horizontal tracks a layer on Metal3 and Metal5 (0.42 um), 289 after
  the router's capacity adjustment (Metal3 to 50%, Metal5 to 85%).
- The 100 um spine offers 208 vertical tracks a layer on Metal2 and Metal4
  (0.48 um), 250 after adjustment (Metal2 to 35%, Metal4 to 85%), and 37 on
  TopMetal1. It carries about 160 bus wires: 63 up (bus A) and 96 down
  (bus B, two 48-bit halves).
- Placement left 2 gcell edges one track over the adjusted capacity, both
  vertical, in channel B at B5's pin edge (x 1,216.8 to 1,224.0 um,
  y 1,216.8 to 1,231.2 um). Routing left 0 violations.

Slice-buffer pair
~~~~~~~~~~~~~~~~~

- SB0 (R0, pins down) over SB1 (MX, pins up), centred on the south edge.
- Channel S (90 um) between them holds the write registers and the capture
  flops of both slice buffers. It opens west to the sort's writes and east
  to the scanner's reads.
- The capture flops sit beside the ``A_DOUT`` pins: 29 um of routed wire,
  no repeater.

Logic band
~~~~~~~~~~

- The band runs from y = 480.24 to 1011.44 um across the whole core, and
  from 490.24 to 1001.44 um inside the SRAM halos.
- Global placement follows one guide a unit. Each guide is a region that
  holds its unit's cells, sized to hold the unit's cell area at a fill of
  0.5 and measured from the SRAMs and the core area by query.
- The band cannot hold every unit at the placement density of 0.55, since
  its units and top-level cells would need 833,000 um2 of its 848,000 um2.
  The sort and the scanner therefore take the corners beside the
  slice-buffer pair.
- While a guide stands, the placer and the legaliser keep every other cell
  out of its box. The guides are therefore released after global
  placement, and an incremental global placement spreads the cells of no
  guide (slice-buffer logic, bank logic, buffers) from there.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 20

   * - Guide
     - Units
     - Box, lower-left to upper-right (um)
     - Median, placed (um)
   * - links
     - ``u_lrx0``, ``u_lrx1``
     - (8, 490) to (371, 1001), the band's west end
     - (125, 971), (227, 760)
   * - merge
     - ``u_merge``
     - (694, 714) to (982, 1001), the spine's foot
     - (874, 843)
   * - hist
     - ``u_hist``
     - (529, 490) to (1147, 1001), under the spine
     - (962, 771)
   * - sort
     - ``u_sort``
     - (8, 8) to (435, 490), west of the slice-buffer pair
     - (250, 318)
   * - framer
     - ``u_framer``
     - (1544, 490) to (1668, 1001), the band's east end
     - (1554, 767)
   * - coinc
     - ``u_coinc``
     - (1240, 8) to (1668, 490), east of the slice-buffer pair
     - (1490, 302)
   * - ring
     - ``u_ring`` shift register, load and acknowledge logic,
       ``u_rst_ring``
     - (372, 490) to (529, 620), between the links and the histogram
     - (519, 663)
   * - station
     - bus B station registers (``u_banks/rd_data``) and read muxes
     - (798, 1001) to (878, 1163), the spine's foot
     - (808, 1183)
   * - output
     - the 13 link registers and ``u_tm_host``
     - (1628, 566) to (1668, 926)
     - beside each pin

- Medians are of each unit's cells' lower-left corners in the placed core
  of the release 1.1 run. The station's is of its 49 registers.
- The sort writes the slice buffers from channel S's west end, and the
  scanner reads them from its east end.
- The ring's configuration registers, the clock and reset unit, the bank
  logic and the slice-buffer logic have no guide. The ring's configuration
  registers feed every unit.

Output group
~~~~~~~~~~~~

- The output registers (``u_framer/link_data[11:0]``, ``link_frame``) and
  the host clock's test-mode mux ``u_clkrst/u_tm_host/u_cell``, which
  forwards ``host_clk`` to ``out_clk`` and roots the ``host_clk`` tree,
  form one group. Each is found as the driver of its output port.
- The group's guide is a strip 40 um deep along the east edge, 40 um past
  the outer output pins.
- After placement each port's driving chain (the register or the mux, with
  the buffers and inverters that placement put after it) is set in its
  pin's row, one scan-out mux and one site in from the east edge.
  Legalisation moves it by a few sites.
- Every output port, ``out_clk`` included, is driven by an
  ``sg13g2_buf_4`` that later repair keeps. Hold delay cells stand in front
  of it, so that no delay cell drives the chip's wire to a pad.
- The routed output hop (framer to pads) is 163 um with 13 repeaters and
  52 delay cells, against 1,337 um, 20 and 51 in release 1.0. The
  ``host_clk`` pin reaches the mux in 0.564 ns at slow, against 0.788 ns.
- Data to ``out_clk`` skew at the chip's pads is +1.772 to +3.631 ns at slow
  and +0.478 to +1.544 ns at fast, with at most 0.363 and 0.153 ns between
  the pins (``make checks-output-skew``). Release 1.0 read +1.646 to
  +4.232 ns and +0.460 to +1.687 ns, with 0.749 and 0.183 ns (Core
  placement guides).

Buses across the die
~~~~~~~~~~~~~~~~~~~~

=====  ==================================  ===========  ========  =========
bus    path                                length (um)  stations  slack (ns)
=====  ==================================  ===========  ========  =========
A      link receivers to the banks, 63     6,855        1         2.765
       bits
B      banks to the sort, eight 48-bit     4,293        1         2.122
       read buses
C      slice buffers to the east pads      3,028        none      1.572
=====  ==================================  ===========  ========  =========

- Bus A: the merge register, one station at the spine's foot, then the
  bank input register. A hit reaches its SRAM edge 3 cycles after the merge
  register, within the 4-cycle bound of slice close.
- Bus B: capture flops in the channels, the read mux at the spine, then
  down the spine to the sort.
- Bus C: channel S to the scanner, the framer, and its output registers to
  the east pins.
- Lengths, layers, repeaters and slack are from the routed core with
  extracted slow-corner parasitics (Bus plan).

Pins
~~~~

======  =====  ==============  ==========  ===========================================
side    pins   layer           pitch (um)  place
======  =====  ==============  ==========  ===========================================
West    16     Metal3          20          centred on the logic band (y = 745.84 um)
East    15     Metal3          20          centred on the logic band
South   8      Metal4          40          from x = 67.68 um, under the control ring
North   0      \-              \-          no pin
======  =====  ==============  ==========  ===========================================

- Each side lists its pins in the pad ring's order. No wire between a pad and
  its pin therefore crosses another on the same side.
- Each link clock sits in the middle of its link's six data pins.

Read-path budgets
~~~~~~~~~~~~~~~~~

Slow corner (1.08 V, 125 C), 5% derate, ``core_clk`` at 8.51 ns with 0.256 ns
setup uncertainty.

===============================  ============  ======  ====
item                             slice buffer  bank    unit
===============================  ============  ======  ====
clock to ``A_DOUT``, placed      6.759         5.530   ns
capture flop setup               0.334         0.334   ns
slack, ideal clocks              1.161         1.776   ns
SRAM clock advance, target       0.6           0.6     ns
slack, routed                    1.572         2.122   ns
===============================  ============  ======  ====

- The bank column is the worst bank, B3.
- No logic stands between ``A_DOUT`` and its capture flop in the RTL.
  Repair may add buffers: two on B3's worst bit (0.613 ns) at placement.
- 8.51 - 0.256 - 0.334 - 6.759 = 1.161 ns, the slice buffers' read with
  ideal clocks, the core's worst path at placement.
- Each SRAM channel has its own branch of the ``core_clk`` tree: channel 0
  (B0 to B3), channel 1 (B4 to B7) and channel 2 (SB0, SB1), each fed from
  a tree net through branch buffers (``sram_branch_*``), with one SRAM
  clock buffer a SRAM. Every SRAM clock pin stands 0.6 ns ahead of its
  channel's registers (tolerance 0.1 ns). The advance adds to the read
  budget and covers most of the SRAMs' input hold.
- The clock tree stage aims at 0.52 ns on global routes, which read up to
  0.12 ns low, and stops when an SRAM clock lies more than 0.1 ns from that
  aim. The route stage stops when an extracted advance leaves
  0.6 +/- 0.1 ns.
- At the clock tree stage the advance is 0.505 to 0.612 ns (B7 least, B3
  most). Routed, it is 0.552 to 0.667 ns at slow (B7 least, B2 most), every
  SRAM inside the window (``make checks-clock-tree``).
- SRAM input hold at slow is about 1.08 ns on ``A_DIN`` and 0.85 ns on
  ``A_ADDR``. Delay cells take the rest, 738 in the routed core and 598 of them
  at SRAM inputs. The worst SRAM input hold is +0.241 ns at slow and +0.064 ns
  at fast (SB1, ``A_DIN``).

Port budgets
~~~~~~~~~~~~

The core's port budgets are the chip's board budgets at the pads, widened by
the skew that the pads add between a data pin and its clock pin (Timing
constraints, Core port budgets).

=============================  =============  ================  ==================
ports, clock                   board (ns)     pad skew (ns)     core pin (ns)
=============================  =============  ================  ==================
lk0_d, lk1_d, frames; lkN_clk  1.0, 4.5       -0.015, +0.706    0.98, 5.21
out_d, out_frame; out_clk      0.0, 4.0       -0.582, +0.402    -0.59, 4.41
ring_in, ring_load; ring_clk   0.0, 45.0      -0.015, +0.706    -0.02, 45.71
ring_out; ring_clk             0.0, 45.0      +1.234, +3.981    1.23, 48.99
=============================  =============  ================  ==================

Each pair is (minimum, maximum), func mode.

Clocking
~~~~~~~~

- Five clock pins: ``core_clk``, ``ring_clk`` (south), ``lk0_clk``,
  ``lk1_clk`` (west) and ``host_clk`` (east). ``out_clk`` leaves on the east
  side as ``host_clk`` forwarded through the framer.
- Each clock has its own tree. Leaves drive 8 sinks at most (the kit's
  fanout limit), with a skew target of 0.15 ns.
- The routed trees hold 1,478 buffers, 10 SRAM clock buffers and 6 SRAM
  branch buffers (``sram_branch_*``) for 7,151 clock pins: 7,046 registers,
  the lockup latches, the spare flip-flops and 10 SRAMs. The tree builder
  reports 10 levels at most.
- ``core_clk`` reaches its registers 1.589 ns after its pin at slow, with
  0.216 ns of skew (core sign-off).
- Every crossing is a two-stage synchroniser or a word qualified by one:
  link FIFOs (``lkN_clk`` to ``core_clk``, 8 entries, Gray pointers), the
  record FIFO (``core_clk`` to ``host_clk``) and the ring's load and
  acknowledge toggles (``ring_clk`` and ``core_clk``).
- A Gray pointer is bounded by 7.51 ns (8.51 ns less 1.0 ns of clock skew),
  every other crossing by one destination period.
- In test mode the kit muxes ``u_clkrst/u_tm_*`` put every domain on
  ``core_clk`` at 40 ns. A scan chain that changes domain does so through a
  lockup latch.

Power grid
~~~~~~~~~~

==========================  ============  ==========  ==========  ==============================
part                        layer         width (um)  pitch (um)  role
==========================  ============  ==========  ==========  ==============================
rails                       Metal1        0.44        3.78        cell rows
straps                      TopMetal1     2.2         75.6        22 VDD and 22 VSS, the core's
                                                                  supply pins
SRAM straps                 Metal5        2.0         36.0        over each SRAM, crossing its
                                                                  Metal4 supply pins
chip straps                 TopMetal2     10          75.6        the chip's, one via array at
                                                                  each crossing
==========================  ============  ==========  ==========  ==============================

- The SRAMs' array supply (``VDDARRAY!``) joins VDD.
- Signals route on Metal2 to TopMetal1. TopMetal2 carries only power and
  is left to the chip.
- Static IR drop: 2.0% of a rail inside the core and 1.0% from the pads to
  the core's pins, 3% in all. The routed core draws 27.92 mW with 0.0695%
  drop. The chip shows 0.587% at 61.82 mW.

Compact die
~~~~~~~~~~~

The compact die is a derivative with release 1.2's function (the patched
RTL) on a die of at most 5,535,360 um2. It is built by the same scripts
with the settings of ``flow/compact.mk``, and only the outline and what
follows from it change. The die and the core's side are derived in Gunnlod-EVB
chip floorplan and integration (Compact die).

==========================  =======================================  ====================
item                        compact die                              mission's die
==========================  =======================================  ====================
block (abstract)            1591.68 x 1591.38 um, 2.53 mm2           1675.68 x 1678.32 um
core area                   1576.32 x 1576.26 um at (7.68, 7.56)     1660.32 x 1663.20 um
utilisation, floorplan      62.0%                                    55.8%
bank array                  x 149.28 to 1442.24, y 924.50 to         centred, north edge
                            1583.82 um
slice-buffer pair           x 403.68 to 1188.16, y 7.56 to 480.24    centred, south edge
logic band                  y 480.24 to 924.50 um (444 um)           y 480.24 to 1011.44 um (531 um)
beside the bank array       141.7 um a side                          183.5 um a side
placement density           0.55 set, 0.56 to 0.58 in the guided     0.55, guides at 0.5
                            passes (see below), guides at 0.57
==========================  =======================================  ====================

- The SRAMs keep their arrangement, orientations, channels (90 um) and spine
  (100 um). The data flow is unchanged: links to the banks through the spine,
  banks to the sort down the spine, slice buffers to the east pins. Because
  the channels carry the same buses, their track count does not change with
  the outline.
- The outline takes room beside the bank array (283 um in all against
  367 um), 87 um of the logic band's height, and 42 um from each corner
  beside the slice-buffer pair (386.0 um wide against 427.8 um), where the
  sort and the scanner are placed. Vertical wires between the channels and the logic band
  run in the spine and in these margins on Metal2 and Metal4, or over the
  banks on TopMetal1 alone. A wider spine (130 um) takes the same room from
  the margins and was tried and dropped (Compact die runs).
- The guides are the mission's. Each holds its unit at 0.57 instead of 0.5, so
  that the control ring still has about 75 um between the links and the
  histogram in the shorter band (it needs 50 um). A guide filled to 0.57 cannot
  meet a placement density of 0.55 inside it. The placer therefore raises its
  target in the guided passes to 0.56, 0.57 and 0.58 (its log,
  ``build/compact/core/logs/place.log``). The layout that signs off was placed
  so. A guided pass at an explicit density of 0.60 or more, and the release of
  the guides at 0.55, is the change for the next compact layout.
- The 62.0% utilisation is a departure from the requirements' starting
  56%, which the area goal forces: at 56% the core side is
  sqrt(1,540,956 um2 / 0.56) = 1,658.8 um, the block about 1,674 um and the
  die at least 1,674 + 2 x 375 = 2,424 um, over the 2,352.7 um side that
  5,535,360 um2 allows. The floorplan check holds the compact die to its
  own utilisation window.
- Pins are placed by the same queries: west and east pins centred on the
  logic band, south pins under the control ring.
- TopMetal1 fill and Activ fill in the SRAM halos and the block margin are
  drawn, since the base layers are new.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model is a transaction-level model of the whole chip in Python:
the hits of each link with their send times go in, and the output records
and final status counters come out. It applies every rule of this
specification exactly. On the testbench's clocks it follows the merge, the
closes and the sort cycle by cycle as the RTL runs them, and it models the
rest of the timing approximately (scanner, output FIFO and link, ring
latency). Its generator writes a
stimulus file and an expected-results file for each testbench run. It runs
each case under several timing variants (link phases, synchroniser depths,
sort and framer speeds, and how far the scanner reads ahead of a waiting
output) and rejects a case whose records differ between them. A status counter
that differs is marked unchecked. The runs whose resets and clock stops fall on
chosen clock edges (``reset``, ``domain_resets``) keep the testbench's own
clock phases in every variant, because this specification counts reset
releases in edges. The link-skew part of ``drops``, whose busy drops rest on
the cycle timing, is taken from the testbench's clocks alone, and the variants
are compared on the run before it.

Hits of the two links that share a slice and a bin are sent at least 200 ns
apart in every case. The order inside each bin therefore does not depend on
link timing. The expected records are then exact, in order.

Stimulus format
~~~~~~~~~~~~~~~

One event a line, times in ns from the release of ``rst_n``, ascending.
Lines starting with ``#`` are comments.

- ``hit T L HHHHHHHHHHHH``: link L (0 or 1) starts the 8 beats of the 48-bit
  hit H (12 hex digits) at its first link clock edge at or after T.
  Consecutive hits of a link may be back to back.
- ``ferr T L K``: link L sends K beats (1..7) of a hit starting with
  ``lkN_frame = 1`` and then stops. The next hit then counts a frame error.
- ``cfg T HHHHHHHHHHHHHHHH``: shift configuration bits 63:0 (bits 127:64
  zero) into the ring, most significant bit first, and pulse ``ring_load``,
  starting at T. The load takes effect about 12.9 us later.
- ``hostclk T P``: from T the host clock period is P ns (10 is nominal).
- ``reset T D``: drive ``rst_n`` low for D ns from T. Later times still count
  from the first release. T may carry one decimal.
- ``clkstop T CLOCK D``: CLOCK (``core_clk``, ``lk0_clk``, ``lk1_clk``,
  ``host_clk`` or ``ring_clk``) gives no rising edge from T to T + D, and its
  other edges keep their times. A link's transmitter and the ring's driver
  follow their clocks. No hit or configuration line falls inside the stop. A
  ``reset`` inside the stop puts that domain in reset alone until its clock
  has restarted.
- ``end T``: the last event. The testbench then waits for the output to go
  quiet, reads the status over the ring with two loads that shift in the last
  configuration written (``clear_status = 0``), and checks.

You can run both link clocks at P ns with the plusarg ``+link_period_ns=P``
(5.0 to 10.0). Each ``hit`` and ``ferr`` line is then offered at its time
times P / 10. A back-to-back stream stays back to back. Other lines keep
their times.

Expected-results format
~~~~~~~~~~~~~~~~~~~~~~~

One line each, in output order. Lines starting with ``#`` are comments.

- ``O exact``: the records must match in order. ``O slices``: compare per slice
  as a multiset. This is the first line after the opening comments.
- ``H CCC NNN F``: header with coarse time, hit count and flags (hex).
- ``E HHHHHHHHH``: event, 36 bits (hex).
- ``S FIELD VALUE``: final status counter (decimal), named as in the status
  table.
- ``X FIELD``: a counter that the testbench does not check, after a comment
  line with the reason.
- ``R K FIELD VALUE`` (release 1.2 bench): status counter (decimal) read back
  over the ring in the 128 shifts right after the load of configuration K
  (the K-th ``cfg`` line, from 0), that is the snapshot of the load before it.
  The generator writes these lines only where both loads are taken and no
  reset lies between them, and spaces the next configuration 26.5 us after
  configuration K, so that the read ends before it starts.
- ``F K`` (release 1.2 bench): the load of configuration K is refused. The 128
  shifts right after it must return the word shifted in. The generator writes
  one for each refused load of a run that has ``R`` lines.

Testbench runs
~~~~~~~~~~~~~~

=================  ==========================================================================
run                what it covers
=================  ==========================================================================
``workload``       both links back to back at 25 Mhits/s, 2,000 hits in slices of 10 through
                   the coarse-time wrap, guard hits and neighbours; the activity for power
``rate``           link clocks at 9.709 ns (``+link_period_ns=9.709``), 1,800 hits back to back
                   at 25.749 Mhits/s in slices of 10, neighbours, no guard hits; prints the
                   throughput figure, and fails on any hit lost
``rate_envelope``  1,800 hits in slices of 3 at 25.0 Mhits/s, output link at its capacity,
                   no guard hits; prints the rate from the events seen at the output pins and
                   fails on any hit lost; run by ``make bench-rate-envelope``, and not one of
                   sign-off's twelve runs
``short_slices``   900 hits in slices of 3 at 25 Mhits/s, output link at its full rate; run by
                   the NBINS sweep, and not one of sign-off's twelve runs, since ``drops``
                   plays the same stream three times with link 1 delayed
``drops``          late hits, a held hit that the base reaches, a confirmed jump of both
                   links, 520 hits in one slice (8 overflow drops, flag bit 2); then the
                   ``short_slices`` stream with link 1 delayed 150, 160 and 170 ns, each
                   after an idle flush (0, 26 and 214 busy drops at NBINS 36)
``links``          link 1 lagging by 2 us within ``lag_max``, link 1 silent (lag closes), late
                   beyond ``lag_max``, link 1 disabled and enabled again, frame errors
``jumps``          wrap 4090 to 5, sparse traffic at coarse 10, 14, 18, 22 on both links
                   (every hit sent), single corrupted coarse times (unconfirmed jump, late)
``idle``           silence past ``idle_max``, resume 3,000 slices later, resume after exactly
                   4,096 slices, a held hit released by the idle flush
``reset``          400 ns resets with every clock running: in mid-traffic with open slices and
                   hits in flight, released 5 ns before a ``ring_clk`` edge, frame beats on
                   the second (lost) and third (taken) link edge after the release; ``rst_n``
                   falling in each cycle of a hit's FIFO crossing with a frame error count
                   behind it (15 offsets over 48 ns), of a load's handshake (9 offsets from
                   3 to 305 ns, each followed by a load that must be taken), and of a
                   record's crossing into ``host_clk`` (7 offsets over its first 5 edges)
``domain_resets``  each domain's 400 ns reset alone, its clock stopped around ``rst_n``, in
                   mid-traffic: link 0 back after ``lag_max`` (lag close), link 1 back within
                   it (slice held open), ring, host (both slice buffers full, busy drops) and
                   core (hits, a frame error and a load lost without a count); then the first
                   frame beat, shift, load or FIFO write that each port takes, and a load on
                   the second ``ring_clk`` edge after the core's release (refused)
``ring``           configuration writes and status reads while hits flow, window changes, a
                   status clear mid-stream with late and guard hits on both sides of it
``backpressure``   host clock at 30 ns for 8 slices of 32 hits offered at 25 Mhits/s; a
                   2 us host clock with back-to-back hits behind a base load on a busy
                   position (20 overruns of link 1, link 0's count saturated); 560 us with
                   no slice open, then a 20 us host clock while link 0 runs ahead
``scanner``        DR-01 and DR-02 cases, position windows of both stages, a flush between
                   two consecutive slices
``capacity``       slices of 300 hits over both banks of positions 0 and 2, with 260, 150 and
                   140 hits of one bin in positions 0, 2 and 3; held hits of both links at
                   an idle flush, a jump confirmed by link 1 while link 0 holds, a jump onto
                   the slice after four open slices with hits (the flush token ends the
                   groups), neighbours across a slice boundary at each depth of the
                   coincidence history, a hit 9.8 us into a silence with ``idle_max`` at
                   10.9 us, 260 frame errors (``frame_err0`` saturated)
``pileup``         release 1.2 bench, in place of ``scanner`` (the bench holds 12 runs): the
                   ``scanner`` run's stimulus, its records and every counter read back; then
                   ``pileup_veto`` at 0 and at 1 over isolated pile-up hits, pile-up hits
                   near guard hits, a guard hit with its pile-up flag, pile-up hits that
                   would start, bridge or join a coincidence group, and a slice whose hits
                   are all vetoed (header alone); loads that change the bit from 1 to 0 and
                   from 0 to 1 while the last 8 hits of a 12-hit slice wait in the veto
                   window (its first 4 hits see the old value, the 8 the new); a reset with
                   every clock running and a reset of the ring alone with the bit at 1
                   (pile-up hits sent after each); two resets of the core alone with the bit
                   at 1 (``core_clk`` stopped around ``rst_n``): after the first, a load with
                   the bit at 1 on the third rising edge of ``ring_clk`` after the core's
                   release, the first that takes a load (pile-up hits vetoed after it);
                   after the second, the same load one edge earlier, refused (pile-up hits
                   sent, and the read after it returns the word shifted in: ``F`` line);
                   every counter read back over the ring after each phase (``R`` lines)
=================  ==========================================================================

Every run checks the records and status exactly, reads the scatter latency
monitor (``lat_max = 3``, ``lat_viol = 0``), and checks that the ring's shift
register reads 0 after each reset. You can run any of them alone with
``scripts/bench_runs.sh --runs NAME``, on the RTL unless you give
``--level`` a netlist level.

The release 1.2 bench adds a shadow assertion (``SHADOW_CHECK``), which
probes the ring and so runs outside sign-off's bench. At each core edge that
takes the configuration (``load_event``), all 56 shadow bits, ``shadow`` and
``shadow_pileup``, read the same at that edge and at the 2 core edges before
it. From that edge they do not change until a ``ring_clk`` edge finds the
acknowledge back (``load_toggle`` equal to the synchronised acknowledge). This
is the premise of the shadow's crossing bound: one core period, no hold check.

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
  overrun_cnt[7:0]``. ``hit_valid`` and ``hit_data`` show the FIFO head, and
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
