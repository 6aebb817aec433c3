Flat timing runs
================

``make checks-flat-timing`` reads the final netlists and parasitics of both
levels from their sign-off folders and times the chip flat, with the chip's
constraints at the pads and the core's crossings, reset and scan exceptions
inside ``u_core``.

Before
------

Whole sign-off runs of the core (85700c6) and the chip (966de41):

- func, slow corner: setup -0.499 ns on 5 endpoints, total -2.041 ns; every
  other mode and corner met.
- ``lk0_d[4]`` to ``u_core/u_lrx0/beat_frame/SCD``: arrival 8.673 ns against
  8.175 ns (bound 8.51 ns less 0.335 ns of setup). The chip's 4.5 ns input
  delay and 0.246 ns of clock latency, the pad's 0.952 ns, and 2.975 ns of
  hold delay cells (5 cells) behind the pad.
- ``lk0_d[1]``, ``lk0_d[5]``: the same pattern into ``core_clk`` registers.
- ``rst_n`` to ``u_core/u_clkrst/u_rst_core/u_bypass/A1``: -0.231 ns against
  8.51 ns; 7 hold delay cells (4.21 ns) and 15 buffers on the trunk.
- The chain from ``lk0_d[4]`` began on ``lk0_clk``, the pin's own clock, so
  its func bound and hold exception lay inside one clock.

Diagnosis
---------

- The delay cells serve hold in shift and capture: the tester may change an
  input with the rise of ``core_clk`` (locked budget 0 to 10 ns), and the
  test-mode clock reaches the registers 2.5 ns later.
- In func a chain entry carries nothing, since ``scan_en`` deselects every
  first scan input. The core bounded it at one core period from a 5.21 ns
  input budget and the chip at one destination period from 4.5 ns at the
  pin; no single core period holds the budget, the pad and the shift-mode
  hold delay (4.5 + 0.95 + 2.9 + 0.33 = 8.7 ns).
- The reset assertion was bounded at 8.51 ns at each level, so the two
  shares could add to 17 ns, and the chip bounded it to a pin that flat
  timing reads only through the core.

Fixes
-----

- One bound for each path at both levels (constraints document, Crossings):
  scan entries 40 ns, the test period, from the link clock's edge at the chip
  pin, input delay included, no hold check; reset assertion 8.51 ns from the
  chip pin, 1.0 ns of it the pad's, 7.51 ns the core's (commit ff47d23).
- The scan stitch begins no chain on its entry pin's own link clock and stops
  if one does (commit 89938b2). Chains 3, 4 and 5 now begin on ``lk1_clk``.
- Rejected: a tester input budget of 9 to 11 ns, which removed the delay
  cells; the chip's sign-off ``sdc`` check failed it against the locked
  budget of 0 to 10 ns in shift and capture (``[9, 11] ns against the pin
  edge ... (min at most 0, max at least 10)``).

Check seen to fail
------------------

A scratch copy of the stitch without the reordering, run on the core's
``scan.odb`` of 89938b2, stops: ``scan: chain 3 begins at
u_lrx0/u_sync_core_alive/stage1 in u_clkrst/u_tm_lk0/u_cell, its entry pin's
own link domain``.

After
-----

Layouts of commit ff47d23 (core ``make core-backend``, chip
``make chip-gds``), timed by ``signoff run --only parasitics,slack`` (core)
and the chip's layout and timing checks, then ``make checks-flat-timing``:

=======  =====  ==========  ========  ==========  ===========  =======
mode     corner setup (ns)  hold (ns) into core   out of core  verdict
                                      setup (ns)  setup (ns)
=======  =====  ==========  ========  ==========  ===========  =======
func     slow   +1.345      +0.200    +1.345      +1.653       PASS
func     fast   +3.687      +0.074    +3.687      +4.069       PASS
shift    slow   +17.028     +0.200    +19.999     +18.092      PASS
shift    fast   +18.083     +0.074    +25.349     +24.354      PASS
capture  slow   +17.028     +0.200    +19.999     +18.092      PASS
capture  fast   +18.083     +0.074    +25.349     +24.342      PASS
=======  =====  ==========  ========  ==========  ===========  =======

- Worst func path into the core: ``rst_n`` to
  ``u_core/u_clkrst/u_rst_core/stage2`` recovery, 5.379 ns from the chip pin
  against 7.299 ns (the core's 7.51 ns less recovery time), +1.920 ns.
- A first flat run read the core's netlist of an older layout and failed
  shift and capture hold by -1.413 ns: the flat check reads the sign-off
  folder, so a level's sign-off must run on the layout being judged.
- The whole ``make signoff`` run records the final figures (Release 1.0).
