Release 1.2 worst paths and the rerouted clock nets
===================================================

The ECO's routing moved 8 clock nets that the change does not touch: the
``ring_clk`` root ``clknet_0__0459_`` and seven ``core_clk`` trunk nets
(``make eco-net-changes``). Most of the worst paths of the ECO'd core run
through them. Of the 10 worst setup and 10 worst hold endpoints in each of
the core sign-off's 9 modes and corners, 160 of 180 have a launch or capture
clock path through at least one of the 8 nets. No data path that the timing
reports print passes one.

The 20 endpoints that do not are the worst setup endpoints in func at the
fast and typical corners. Each starts at a link input (``lk0_d``,
``lk1_d``, ``lk0_frame`` or ``lk1_frame``) and is captured on a link clock
tree, which the ECO left alone. ``clknet_leaf_0_core_clk``, the first trunk
net after the ``core_clk`` root, is on all 160. In shift and capture ``ring_clk``'s tree hangs
from it through the test-mode mux, so ``clknet_0__0459_`` is there on the
ring-domain registers' clocks as well.

Sign-off extracted the ECO'd core as routed, so every slack below already
holds the rerouted wires. Against release 1.1's sign-off at the same
endpoint and startpoint, these worst paths moved by 0.0075 ns at most:

==========================  ==========================================  ===========  ===========
mode, corner, check         worst endpoint (startpoint)                 release 1.1  release 1.2
==========================  ==========================================  ===========  ===========
func, slow, setup           ``u_sbuf/gen_memory[1].hit[31]``            +1.5721 ns   +1.5727 ns
                            (``u_sbuf/u_sb1/u_mem/A_DOUT[31]``)
func, fast, hold            ``u_sbuf/u_sb1/u_mem/A_DIN[10]``            +0.0636 ns   +0.0638 ns
                            (``u_sbuf/port_din[10]``)
func, slow, hold            ``u_sbuf/u_sb1/u_mem/A_DIN[46]``            +0.2414 ns   +0.2488 ns
                            (``u_sbuf/port_din[46]``)
shift, fast, setup          ``u_lrx0/u_sync_overrun/stage1[1]``         +18.2520 ns  +18.2559 ns
                            (``scan_lockup_3_208``)
shift, fast, hold           ``u_sbuf/u_sb1/u_mem/A_DIN[10]``            +0.0636 ns   +0.0638 ns
                            (``u_sbuf/port_din[10]``)
==========================  ==========================================  ===========  ===========

Both columns come from the sign-off folders of the release 1.2 run (``make
signoff SIGNOFF_FLAGS=--record`` at commit 6fbf4cd), ``build/signoff/gunnlod_core``
and ``build/signoff/gunnlod_core-eco``, read from each scene's ``sta.tsv``.

The worst hold path, for example, reads::

    clock_paths: func/fast_1p32V_m40C hold +0.0638 u_sbuf/u_sb1/u_mem/A_DIN[10] from u_sbuf/port_din[10]$_DFFE_PN0P_/Q: launch clknet_leaf_1_core_clk clknet_leaf_0_core_clk; capture clknet_leaf_0_core_clk; data -

Release 1.3 ECO
---------------

The ECO stage of release 1.3 routes only the 29 touched nets and holds every
other wire (``runs/eco_reroute.rst``), so ``make eco-net-changes`` lists no
other changed net and no rerouted clock net. ``make eco-clock-paths`` on the
ECO core's sign-off at commit 7c78b78 read and traced every scene::

    clock_paths: 0 rerouted clock nets:
    clock_paths: 0 of 180 worst endpoints (10 a side in 9 scenes) have a launch or capture clock through a rerouted clock net
    clock_paths: 0 of 345 reported paths run through one; 533 reported clock paths agree with the trace
    clock_paths: PASS, every worst path read and traced

The script no longer stops on a list without clock nets, since that is now
the expected list. It still stops on a report without the list
(``--nets /dev/null``: ``FAIL: /dev/null has no list of other changed
nets``, exit 1).

How the paths are traced
------------------------

``make eco-clock-paths`` runs ``scripts/eco_clock_paths.py`` on the core
sign-off's ``timing`` folder and its ``layout/final.v``. For each mode and
corner it takes the 10 worst endpoints of each side from ``sta.tsv`` and
traces the clock pin of the startpoint and of the endpoint up to its port,
through buffers, inverters, clock gates and the test-mode muxes. Each mux
follows the input that the mode's case analysis in ``effective.sdc``
selects. An SRAM pin takes the clock that serves it (``A_CLK`` or
``A_BIST_CLK``).

- The timing reports print only the worst 5 paths of each path group, so
  the data path is known for 96 of the 180 endpoints. The clock paths are
  traced for all of them.
- Every clock path that the reports print (533 in 345 paths) must match the
  trace net for net, or the script fails. Paths under a ``set_max_delay
  -ignore_clock_latency`` bound print no clock tree and are not compared.
- The rerouted clock nets are the ``clknet_`` names in the list of other
  changed nets of ``build/eco/core/reports/net_changes.txt``. The script
  fails when that list, a report section or a path cannot be read, or when a
  clock cannot be traced to a port.

Run at commit f6102b6 on 2026-12-25 (03:52 UTC, 3 s)::

    clock_paths: 8 rerouted clock nets: clknet_0__0459_ clknet_2_0__f_core_clk clknet_2_1__f_core_clk clknet_3_7__f_core_clk clknet_leaf_0_core_clk clknet_leaf_1_core_clk clknet_leaf_3_core_clk clknet_leaf_7_core_clk
    clock_paths: 160 of 180 worst endpoints (10 a side in 9 scenes) have a launch or capture clock through a rerouted clock net
    clock_paths: 195 of 345 reported paths run through one; 533 reported clock paths agree with the trace
    clock_paths: PASS, every worst path read and traced

Seen to fail on a bad input:

- ``--nets /dev/null``: ``clock_paths: FAIL: /dev/null has no list of other
  changed nets`` (exit 1).
- A scratch copy of ``func/fast_1p32V_m40C`` whose ``hold.rpt`` lacks the
  first path's ``data arrival time`` line: ``a path of
  u_clkrst/u_rst_lk1/stage2$_DFF_PN0_ cannot be read``, ``FAIL, 1 scenes
  could not be read or traced`` (exit 1).

Not checked here
----------------

- The chip's sign-off times the core through its Liberty views, so the
  chip's excerpts name no net inside the core. The views were written from
  the ECO'd core's extracted wires (``make eco-views``), and the paths were
  not traced at the chip level.
- Whether each rerouted clock net still keeps the width and spacing of its
  non-default rule. Sign-off holds such nets only to the LEF's spacing.
