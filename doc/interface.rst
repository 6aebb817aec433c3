Gunnlod-EVB interface
=====================

Gunnlod-EVB takes 48-bit hits from two front-ends over two 6-bit links,
sorts them into time slices, and sends each slice to a host FPGA as a header
and a stream of 36-bit events on a 12-bit output link. A register ring on
its own 10 MHz clock configures the chip and reads its status counters. You
drive the chip through its 39 signal pins: the two links, the output link,
the core clock, the reset, the ring and two test pins.

What you see at these pins and in the ring's registers is given here fully
enough to verify the chip from outside. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be
free. The rules behind each outcome are in the specification, in the
sections of the same names.

Ports
-----

=================  =====  =============  ==================================================
port               dir    clock          use
=================  =====  =============  ==================================================
``lkN_clk``        in     (clock)        link N clock, 100 MHz, from front-end N
``lkN_frame``      in     ``lkN_clk``    1 on the first beat of a hit
``lkN_d[5:0]``     in     ``lkN_clk``    six hit bits a beat
``host_clk``       in     (clock)        output clock from the host, 100 MHz
``out_clk``        out    (clock)        ``host_clk`` forwarded in phase
``out_frame``      out    ``out_clk``    record strobe
``out_d[11:0]``    out    ``out_clk``    record beats
``core_clk``       in     (clock)        core clock, 117.5 MHz
``rst_n``          in     asynchronous   chip reset, low active, 13 ns minimum (35 ns in test)
``ring_clk``       in     (clock)        ring clock, 10 MHz
``ring_in``        in     ``ring_clk``   ring data in
``ring_load``      in     ``ring_clk``   load strobe
``ring_out``       out    ``ring_clk``   ring data out, to the next chip
``test_mode``      in     static         0 in functional use
``scan_en``        in     static         0 in functional use
=================  =====  =============  ==================================================

Inputs are sampled and outputs launched on rising edges. Input and output
delays are in the specification's port table.

Link input
----------

A hit takes eight beats on consecutive rising edges of ``lkN_clk``:

======  ===========  ===============
beat    lkN_frame    lkN_d
======  ===========  ===============
0       1            hit[47:42]
1       0            hit[41:36]
2..7    0            hit[35:30] down to hit[5:0]
======  ===========  ===============

- A beat with ``lkN_frame = 0`` outside a hit is idle. Hits may follow back
  to back, one each 80 ns.
- A beat with ``lkN_frame = 1`` inside a hit is a frame error. The partial hit
  is dropped, ``frame_errN`` counts one, and the beat starts a new hit.
- Beats with ``lkN_frame = 0`` always continue a hit in progress. If your
  front-end stops in mid-hit, it must start its next hit within the eight
  beats, or the idle beats complete the hit with whatever they carry.
- The first beat is accepted from the third rising edge of ``lkN_clk`` after
  ``rst_n`` rises. A hit whose first beat is earlier is dropped without a
  count, and its remaining beats are idle. When ``lkN_clk`` is stopped through
  the reset, the edges count from its restart.
- A hit reaches the core only if its eighth beat comes on or after the second
  rising edge of ``lkN_clk`` after the core leaves reset. An earlier hit is
  dropped without a count, which matters when ``core_clk`` is stopped through
  the reset.
- A hit from a link whose ``link_en`` bit is 0 is dropped without a count.

Output link
-----------

A record is three beats on consecutive rising edges of ``host_clk``, most
significant first:

========  =========  ====================  =======================================
record    beat       out_frame             out_d
========  =========  ====================  =======================================
header    0          1                     ``coarse[11:0]``
header    1          1                     ``{2'b00, count[9:0]}``
header    2          1                     ``{9'b0, flags[2:0]}``
event     0          1                     ``event[35:24]`` (fine, channel high bits)
event     1          0                     ``event[23:12]``
event     2          0                     ``event[11:0]`` (energy low bits, pileup,
                                           group_start)
idle      any        0                     0
========  =========  ====================  =======================================

- The event is ``{fine[9:0], channel[9:0], energy[13:0], pileup,
  group_start}``. With ``pileup_veto`` at 1 no event has ``pileup`` set. A
  record starts on the beat after the previous record ends, or after idle
  beats.
- A header starts with ``out_frame = 1`` on three beats in a row. An event has
  ``out_frame = 1`` on its first beat only. Two headers in a row mean that the
  first slice had every hit vetoed.
- Slices appear in close order, which is coarse-time order within each run of
  traffic. A slice with hits gives exactly one header followed by its sent
  events in sorted order. An empty slice gives nothing.
- ``count`` is the number of hits written into the slice, guard and vetoed hits
  included. It is at most 512.
- ``flags``: bit 0 the slice was closed by the lag timer, bit 1 by a forced
  close (confirmed jump or idle flush), bit 2 a hit was dropped as overflow.
- The output is idle from ``rst_n`` falling until the first record after the
  release. A record being sent when ``rst_n`` falls is cut off.
- A record written into the output FIFO while ``host_clk`` is stopped starts
  on the third rising edge of ``host_clk`` after the restart. After a reset
  released while ``host_clk`` is stopped, the host domain stays in reset until
  the restart, and the first record starts on the sixth or seventh rising edge
  of ``host_clk`` after it. In both cases the records behind the first follow
  without a gap.
- The host cannot stall the link except by slowing ``host_clk``. A slower
  ``host_clk`` slows every record. When the slices waiting for the output fill
  the ring, new hits are dropped and counted busy.

Sorted order inside a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip is built with NBINS = 36. Hits leave a slice in order of
``bin = (fine * 36) >> 10``, and within a bin in the order in which the merge
took them, not in fine-time order. Bin ``b`` starts at fine time ``ceil(1024 * b / 36)``. Each
bin is therefore 28 or 29 fine units wide. For example, fine 30 (bin 1) leaves
after fine 28 (bin 0) whichever came first, while fine 20 and fine 5 (both bin
0) leave in the order in which the merge took them. The merge takes the older
of the two links' FIFO heads each core cycle, link 0 on equal coarse times.
Hits of one link keep their link order. For two hits of different links in the
same slice and bin that reach the chip within a few core cycles of each other,
the order is free.

Control ring
------------

The ring is a 128-bit shift register between ``ring_in`` and ``ring_out``.

- To write, you shift the 128-bit configuration word in on 128 rising edges
  of ``ring_clk`` with ``ring_load = 0``, bit 127 first and bit 0 last, then
  hold ``ring_load = 1`` for one rising edge. The word takes effect in the
  core 2 to 3 core cycles after that edge.
- To read, you use the same load edge, which also puts the status snapshot
  into the shift register. The next 128 shift edges move it out on
  ``ring_out``, bit 127 first, while the next word moves in. The snapshot was
  taken by the previous load. To read the current status you load twice, the
  second time shifting in the same configuration again.
- ``ring_out`` shows bit 127 of the shift register. Several chips chain
  ``ring_out`` to the next ``ring_in`` and share ``ring_clk`` and
  ``ring_load``. The word of the last chip in the chain is shifted first.
- Loads must be at least 8 ``ring_clk`` cycles apart. A load that comes
  earlier, while the core has not acknowledged the previous one, or while the
  core is in reset, is refused. The shift register holds for that edge, and
  neither the configuration nor the snapshot changes.
- Shifts and loads are accepted from the third rising edge of ``ring_clk``
  after ``rst_n`` rises, or after its restart when it was stopped through the
  reset. A load is also refused until the third rising edge of ``ring_clk``
  after the core leaves reset. The shift register reads 0 after a reset.
- A refused load is not reported. The shift register holds for its edge, and
  the next 128 shift edges return the word shifted in, not a snapshot.

Configuration word
~~~~~~~~~~~~~~~~~~

=========  ============  =====  ==============================================
bits       field         reset  meaning
=========  ============  =====  ==============================================
1:0        link_en       2'b11  bit 1 enables link 1, bit 0 link 0
11:2       veto_win      16     veto window, fine-time units
21:12      coinc_win     16     coincidence window, fine-time units
37:22      lag_max       1024   lag timer limit, core cycles
53:38      idle_max      8192   idle timer limit, core cycles, above lag_max
54         clear_status  0      clear the counters after this load's snapshot
55         pileup_veto   0      veto non-guard hits with the pile-up flag
                                (release 1.2)
127:56     reserved      0      ignored
=========  ============  =====  ==============================================

Every load writes every field. A reset restores the reset column.

The configuration is write-only. No read returns it, and status bits 127:119
read 0. You know that a field is in force from the load rules alone:

- The load came at least 8 ``ring_clk`` cycles after the previous one, and
  on or after the third rising edge of ``ring_clk`` after the core left
  reset.
- The read after the load returned a snapshot, not the word shifted in. A word
  with one reserved bit of 127:119 set makes this plain. That bit reads back 1
  after a refused load and 0 in every snapshot.
- The chip is of a release that has the field. Release 1.1 ignores bit 55,
  and no register gives the release.

With ``pileup_veto`` at 1 no event has ``pileup`` set. An event with ``pileup``
set therefore shows that the bit was 0 when that hit left the veto window.

With ``pileup_veto`` (release 1.2) at 1, a non-guard hit with its pile-up flag
(hit bit 0) set is vetoed as a hit near a guard hit is. It sends no event,
counts once in ``vetoed_cnt``, and takes no part in coincidence groups. Its
slice's header and ``count`` are as before. Guard hits are unchanged. At 0, the
default, the chip behaves as release 1.1 and the flag rides in the event.

- After ``rst_n`` the bit is 0 until the first accepted load, whichever domain
  stays in reset longer, because every domain enters reset when ``rst_n``
  falls.
- With the bit at 1 the pile-up count is not available. Pile-up vetoes add
  to ``vetoed_cnt`` with guard hits and the hits near them, and no event
  carries the flag. A separate pile-up counter is left for a base-layer
  release.

To switch ``pileup_veto`` at a known slice boundary, you take four steps:

1. Pause the front-ends' hits on both links.
2. Wait for the idle flush, ``idle_max`` core cycles after the last hit
   (69.7 us at the reset value 8,192), and until the last slice's records
   have left the output link. The flush token has then emptied the veto
   window.
3. Load the word with the new ``pileup_veto``, and read the status once more
   to see the load taken.
4. Resume the hits. Every hit sent before the pause was judged with the old
   value and every hit after it with the new one.

A load while hits flow applies the new value to the last 8 hits of the
stream as well, which can belong to slices closed up to ``idle_max`` core
cycles earlier (558 us at 65,535), and no record shows which value a hit
saw.

Status word
~~~~~~~~~~~

=========  =============  ==========  ==================================================
bits       field          kind        counts
=========  =============  ==========  ==================================================
11:0       late_cnt       saturating  hits older than the ring base
23:12      overflow_cnt   saturating  hits beyond 512 in one slice
35:24      busy_cnt       saturating  hits whose ring position was still sorting
47:36      jump_cnt       saturating  far-ahead hits not confirmed by the next hit
59:48      forced_cnt     saturating  confirmed jumps and idle flushes that closed hits
67:60      frame_err0     saturating  frame errors on link 0
75:68      frame_err1     saturating  frame errors on link 1
83:76      overrun0       saturating  hits lost to a full link 0 FIFO
91:84      overrun1       saturating  hits lost to a full link 1 FIFO
94:92      lat_max        maximum     largest scatter latency, core cycles (3)
102:95     lat_viol       saturating  writes with a scatter latency over 4 cycles
118:103    vetoed_cnt     wrapping    vetoed hits and guard hits, pile-up hits vetoed by
                                      ``pileup_veto`` included
127:119    (zero)
=========  =============  ==========  ==================================================

``vetoed_cnt`` counts guard hits, hits vetoed near a guard hit and pile-up
vetoes in one counter, with no field to tell them apart. It wraps at 65,536
and steps at most once per hit:

- Longest interval between snapshots with no wrap lost: 2.62 ms, 65,535
  steps at the rated 25 Mhits/s (65,536 / 25e6 = 2.62 ms).
- With both link clocks 3% fast (25.75 Mhits/s): 2.54 ms.
- If your host takes snapshots at most that far apart, you get each
  interval's count as the difference of two reads, modulo 65,536.

Every counter reads 0 after a reset. ``lat_max`` is 0 until the first write
after a reset or clear, then 3.

``busy_cnt`` stays 0 at 25 Mhits/s without output back-pressure while the
links stay within the skew that the specification tabulates by slice length
(Timing-dependent outputs): link 1 up to 150 ns behind link 0 for slices of
3 hits, 230 ns for 4 hits. Past it, hits are dropped busy, and further past
it ``forced_cnt`` counts forced closes and ``late_cnt`` the later link's hits
of the slices that they closed.

Conservation
~~~~~~~~~~~~

Every hit accepted by an enabled link ends in exactly one of: an event on the
output link, ``vetoed_cnt``, ``late_cnt``, ``overflow_cnt``, ``busy_cnt``,
``jump_cnt``, ``overrun0`` or ``overrun1``. A hit is also lost without a count
when a reset or a disabled link discards it, and a far-ahead hit is held, not
lost, until the next hit of its link or an idle flush.

Where requests meet
-------------------

Each row gives requests that can meet in one cycle or on one resource, and
their outcome.

======================================  ======================================================
requests                                outcome
======================================  ======================================================
both FIFO heads in one core cycle       the older coarse time is taken first; link 0 on a tie
two links' hits in one slice and bin    merge order; free when they reach the chip within a
                                        few core cycles of each other
hit of slice ``base`` in the cycle      the close goes first and the hit is late
``base`` closes
hit of slice ``base + 4`` in the cycle  the close goes first; the hit is judged in the
``base`` closes                         closed slice's position and dropped busy while that
                                        slice sorts
watermark close and lag close in one    watermark close, flag bit 0 clear
cycle
close and idle flush in one cycle       the close goes first, with its own flags; the idle
                                        flush follows in the next cycle
hit while a forced close runs           waits; the forced close and the held hit's write
                                        finish first
hit that loads the base, ring position  the merge waits until the sort pass there ends, then
still sorting                           writes the hit; nothing is counted
hit into a position still sorting,      dropped, ``busy_cnt``
base valid
513th hit of a slice                    dropped, ``overflow_cnt``, flag bit 2 of that slice
held hit and the other link's hits      the other link's hits are judged normally; the held
                                        hit waits for its own link's next hit
two held hits at an idle flush          older coarse time judged first, link 0 on a tie
hit taken in the cycle the idle timer   the hit is taken, the timer restarts, no flush
reaches ``idle_max``
bank write and sort read, one bank,     the write wins; the read retries the next cycle;
one cycle                               nothing visible
both slice buffers full                 the sort waits; the closed slices hold their ring
                                        positions (busy)
output FIFO full                        the scanner waits
load while a counter steps              the snapshot holds the count before that cycle; with
                                        ``clear_status`` the cycle's event counts after the
                                        clear
load that clears ``link_en[N]``         link N's FIFO heads, watermark and held hit are
                                        discarded without a count
load that changes a window or a limit   hits taken and scanner decisions from the next core
                                        cycle use the new value; a timer already at or above
                                        a new limit acts in the next cycle; ``veto_win``
                                        applies to a pair of hits in the cycle in which the
                                        later one enters the veto window, and
                                        ``coinc_win``, like ``pileup_veto``, in the cycle
                                        in which a hit leaves it
load that changes ``pileup_veto``       hits that leave the veto window from the next core
                                        cycle use the new value: the last 8 hits of the
                                        stream, held in the window until more hits or a
                                        flush token push them out, and every later hit; a
                                        slice whose hits are held splits at that point
pile-up hit near a guard hit,           vetoed once; ``vetoed_cnt`` counts one
``pileup_veto`` 1
pile-up hit that would start or join    vetoed: no event; the hits after it are grouped
a group, ``pileup_veto`` 1              against the sent hits alone
every hit of a slice vetoed             the header alone, with the slice's full ``count``
``rst_n`` with ``pileup_veto`` 1        ``pileup_veto`` is 0 from ``rst_n`` falling until
                                        the first accepted load, whichever domain stays in
                                        reset longer
first load after the core leaves        refused on the first and second rising edges of
reset, ``pileup_veto`` 1                ``ring_clk`` after the core's release, taken from the
                                        third; a refused load leaves the bit at 0
refused load                            nothing reports it; the configuration keeps its
                                        value; the next 128 shifts return the word shifted in
``rst_n`` falls during a record         the record is cut off; the output goes idle
``rst_n`` falls during a ring shift     the shifted bits are lost; the shift register reads 0
frame beat inside a hit                 frame error; the beat starts a new hit
hit into a full link FIFO               dropped, ``overrunN``
======================================  ======================================================

Timing
------

- A written hit reaches its SRAM 3 core cycles after the merge register, 4 at
  most. ``lat_max`` and ``lat_viol`` report it.
- A slice closes once every enabled link has passed it, or once one enabled
  link has passed it for ``lag_max`` core cycles, counted from the later of
  that passing and the previous close.
- A slice's header leaves when its first hit leaves the veto window. Its last
  hits leave when the next slice's hits or a flush token push them out.
- The outputs that depend on timing are listed in the specification,
  section Timing-dependent outputs.
