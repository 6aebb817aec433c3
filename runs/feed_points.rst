IR feed point check runs
========================

Sign-off's IR check feeds the chip's VDD and VSS at the points that
``[power] sources`` in ``signoff/gunnlod.toml`` lists. They were typed from
the power-grid stage's printout, so a change of the pad ring could leave them
on no strap. ``make checks-feed-points`` (``scripts/check_feed_points.tcl``)
reads the chip's power-grid database, finds each supply pad's rail at its
inner edge and the straps that leave it, and fails when a configured point
lies on no such strap or a strap has no point.

Runs
----

On the chip databases of the release run (commit 54f5264), copied into a
build folder of their own:

=======================================  ========================  ===========================
input                                    database                  result
=======================================  ========================  ===========================
``signoff/gunnlod.toml``                 ``build/chip/pdn.odb``    PASS, 8 VDD and 8 VSS points
``signoff/gunnlod.toml``                 ``build/chip/final.odb``  PASS, 8 VDD and 8 VSS points
one VDD point moved 10 um in x           ``build/chip/pdn.odb``    FAIL, 2 differences
a point with a fourth element            ``build/chip/pdn.odb``    FAIL, element is no point
``[power]`` without ``sources``          ``build/chip/pdn.odb``    FAIL, no sources
=======================================  ========================  ===========================

Each supply pad feeds its net through 2 straps: ``u_pad_vdd_n0`` to
``u_pad_vdd_n2`` and ``u_pad_vdd_s0`` on TopMetal2, ``u_pad_vss_n0`` to
``u_pad_vss_n2`` and ``u_pad_vss_s0`` on TopMetal1.

The failing run, with ``["TopMetal2", 1636.50, 289.00]`` moved to
``["TopMetal2", 1646.50, 289.00]`` in a copy of the configuration
(``make checks-feed-points FEED_CONFIG=...``)::

    feed_points: VDD: 8 configured, 8 at the pad ring
    feed_points: VDD: ["TopMetal2", 1646.50, 289.00] is configured but lies on no pad strap
    feed_points: VDD: ["TopMetal2", 1636.50, 289.00] at the pad ring is not configured
    feed_points: VSS: 8 configured, 8 at the pad ring
    feed_points: 2 differences: FAIL

The check exits 1 and prints both lists in the configuration's form.
