Integration bound runs
======================

The integration guide of release 1.0 told an integrator to bound the reset
assertion from the chip pin to the core's ``rst_n`` pin by 1.0 ns, and each
scan chain entry by 8.51 ns from the link clock's edge at the chip pin. The
chip's constraints bound them at 8.51 ns and 40 ns. This run times the
release chip with both sets of bounds.

Run
---

The router's timer on the chip's sign-off netlist and slow-corner parasitics
of the release run (commit 54f5264, ``build/signoff/gunnlod``), with the
kit's slow cell and pad views, the core's slow view
(``build/core/views/gunnlod_core_slow.lib``) and ``constraints/gunnlod.sdc``
in func, clocks propagated. The guide's bounds were then set over the
SDC's::

    set_max_delay -ignore_clock_latency 1.0 -to [get_pins u_core/rst_n]
    set_max_delay -ignore_clock_latency 8.51 -from [get_ports {lk0_d[*]}] \
        -to [get_clocks {core_clk lk1_clk ring_clk}]
    set_max_delay -ignore_clock_latency 8.51 -from [get_ports {lk1_d[0] lk1_d[1]}] \
        -to [get_clocks {core_clk lk0_clk ring_clk}]

Results
-------

Slack at the slow corner, func:

=============================  ============  =========  ==========  ===========
path                           arrival (ns)  SDC bound  SDC slack   guide slack
=============================  ============  =========  ==========  ===========
``rst_n`` to ``u_core``        0.423         8.51 ns    +4.573 ns   -2.937 ns
``lk0_d[4]`` to ``lk1_clk``    5.684         40 ns      +31.403 ns  -0.087 ns
``lk0_d[5]`` to ``lk1_clk``    5.684         40 ns      +31.462 ns  -0.028 ns
=============================  ============  =========  ==========  ===========

- The core's slow view checks ``rst_n`` 3.514 ns before the bound, since it
  carries the core's 7.51 ns share. A 1.0 ns bound to the pin leaves a
  required time of -2.514 ns, which no pad meets.
- A scan entry arrives at 5.684 ns: the 4.5 ns input delay, 0.246 ns of
  the board's driver, 0.917 ns of pad and 0.021 ns of wire. With the view's
  2.913 ns check against ``lk1_clk``, an 8.51 ns bound requires 5.597 ns.
- Every other entry passes the 8.51 ns bound by 0.028 to 1.444 ns.

The guide now quotes the SDC's bounds (Timing views and budgets), with the
release slacks above.
