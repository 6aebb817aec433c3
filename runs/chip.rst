Chip runs
=========

The chip ``gunnlod`` was routed, sealed and filled on the routed core's
views, then signed off whole. The excerpt of the last run is in
``runs/signoff_chip.txt``.

First whole run
---------------

The first whole run failed on the link pins and on the bond pads:

.. code-block:: text

    slack  setup/func/slow_1p08V_125C: -6.8952 ns (at least 0), lk0_d[1] to u_core/lk0_d[1]
    macros liberty/bondpad_70x70: its [[macro]] needs a lib
    macros model/bondpad_70x70: macro bondpad_70x70 has no behavioural model

- The core's timing view carries a check on each link data pin against the
  clock of the register where that pin's scan chain begins (core_clk,
  ring_clk or the other link's clock). The core bounds that path, and the
  chip had no bound, so the check was timed across unrelated clocks.
- The kit gives the bond pad as a layout and a LEF cover cell only.

Fixes: the chip constraints bound each scan entry at the core's pin by one
period of its destination clock with no hold check, as the core does, and
list it as a crossing; ``views/`` gives the bond pad a Liberty view and a
model of its one input pin. A first bound of 8.51 ns on every destination
left the flat timing of an entry into the link 0 domain 0.63 ns short; one
destination period (10 ns there) is the plan's rule for every crossing.

Flat timing
-----------

``make checks-flat-timing`` reads both final netlists and their parasitics
and times the chip flat. Every mode and corner passes but func at slow:

.. code-block:: text

    setup into   core:   -0.499  lk0_d[4] -> u_core/u_lrx0/beat_frame$_DFF_PN0_/SCD
    u_core/u_clkrst/u_rst_core/u_bypass/A1 (sg13g2_mux2_2)    8.510    8.741   -0.231 (VIOLATED)

The five endpoints are bounded paths that carry no functional data: four scan
chain entries, bounded at 8.51 ns by the core, and the reset assertion,
bounded at 8.51 ns by the chip. Each level meets its own share; flat, the
input pads and the hold delay cells behind them take 1.27 ns more than the
core's 5.21 ns input budget. The miss stands in ``signoff/pending``. The fix
is to give the core's bounds the chip's pad delay, or to move the test-mode
hold cells behind the chain's first register, and rerun both levels.
