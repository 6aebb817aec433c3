Release 1.3: the ECO's routing held to its touched nets
=======================================================

Release 1.2's metal-only ECO puts ``pileup_veto`` onto 9 spare cells of
release 1.1's routed core and touches 29 nets. Its route changed 40 nets:
the router routes 8 clock nets anew whenever release 1.1's database is
loaded (root ``clknet_0__0459_`` and seven ``core_clk`` tree nets) and moved
3 signal nets beside the new wires. Its fill redraw, run by run inside the
stripped gcells, left every metal layer thinner than release 1.1's. This
record covers the hold of every untouched wire, the check of clock nets
against their non-default rule, and the fill.

Cause
-----

The router loads every regular wire of the database and may move it, and
it writes parts of the tree's non-default-rule wires as tapers when it
does. ``dont_touch`` and ``FIXED`` wires did not stop it (release 1.2). It
leaves special wires alone, so the stage now routes in a scratch session:

- The edit session writes ``patched.def`` (connections made, the touched
  nets' wires taken up) and ``touched.txt``.
- ``flow/eco/route_held.tcl`` reads the DEF, turns every other net's
  wires into special wires, routes the 29 nets, and writes
  ``held_routed.def``. The session must read the DEF, since making nets
  special on the database crashes the tool.
- The edit session reads the 29 nets' wiring from that DEF into its own
  database, so the database keeps its ``dont_touch`` flags, and stops
  unless each net's DEF entry then equals the scratch route's.

Attempts
--------

=====  ==========================================  ==============  =========  ==============  ==========================
#      Route                                       Nets changed    Other      Rule spacing    Fill against release 1.1
=====  ==========================================  ==============  =========  ==============  ==========================
0      edit session (release 1.2)                  40              11         0 faults        stripped 38,005, drawn
                                                                                              26,348
1      scratch, every other net special            29              0          5 faults        redrawn over the block
2      as 1, rule nets widened to their spacing    29 (d3a863f)    0          0 faults        redrawn over the block:
                                                                                              1,058 new, 1,268 gone
3      as 2, every fill square held (fd18f48)      29              0          0 faults        equal, 307,387 squares
=====  ==========================================  ==============  =========  ==============  ==========================

"Nets changed" is ``make eco-net-changes`` (changed and new nets of the
``NETS`` section against release 1.1's ``final.def``). "Rule spacing" is
``make eco-clock-rule``.

- Attempt 1 held every untouched net, but special wires are kept only at
  the LEF's spacing. The rule check found 5 new shapes inside a held clock
  net's rule spacing, for example
  ``eco_load_event_far Metal5 at (509660 607640) is 220 from held
  clknet_leaf_0_core_clk, rule 440``. The first try of this attempt also
  stopped when writing the scratch DEF, on router patches 5 nm wide that a
  special path cannot carry, so the held wires are now dropped before that
  write.
- Attempt 2 draws each held shape of a rule net (Metal2 and up) again,
  larger by the rule's spacing less the LEF's. The scratch router then
  reports 193 markers between these larger shapes and fill, which are not
  in the layout and are left out; the stage counts markers on touched and
  special nets only. Sign-off still counted 30 rerouted nets, because its
  comparison keys the metal fill as one net, and the redrawn fill differs
  from release 1.1's near the new wires.
- Attempt 3 keeps release 1.1's fill. Each fill square is an obstruction in
  the scratch session, larger by the fill rules' 0.42 um to other metal
  less the layer's spacing. The 29 nets still route with 0 markers on them,
  and the stage stops if a fill square or a net outside the touched list
  changes.

Results
-------

=================================  ====================  ====================
Figure                             Release 1.2           Attempt 3 (fd18f48)
=================================  ====================  ====================
Core sign-off                      OPEN (goals)          PASS
``nets_rerouted`` (sign-off)       40                    29
Clock nets rerouted                8                     0
Stage setup, ``func`` slow         +1.569 ns             +1.571 ns
Stage hold, ``func`` fast          +0.090 ns             +0.093 ns
Sign-off setup                     +1.573 ns             +1.572 ns
Sign-off hold                      +0.064 ns             +0.064 ns
Metal1 density                     43.01%                43.82%
Metal2 density                     37.68%                38.56%
Metal3 density                     39.12%                39.88%
Metal4 density                     48.27%                49.92%
Metal5 density                     48.78%                50.15%
=================================  ====================  ====================

Release 1.1's densities are 43.82, 38.56, 39.88, 49.91 and 50.14% on
Metal1 to Metal5. Densities are those of the density variant
(``make signoff-eco-core-density``) inside the block. Attempt 2's run of it
read 43.82, 38.56, 39.88, 49.85 and 50.11%; that run was stopped after its
density deck, since attempt 3 had replaced its layout. TopMetal1 reads
11.00% (release 1.1 10.98%).

Commands
--------

- ``make eco-core`` at fd18f48 (``logs/eco.log``)::

    eco: scratch route: 41039 nets made special, 666039 shapes, 1115 widened to a non-default rule's spacing
    eco: scratch route: 307387 fill squares as obstructions
    eco: scratch route: 792 router markers, 792 of them between held shapes and fill only
    eco: route: 0 DRC markers
    eco: route: every touched net's DEF entry equals the scratch route's
    eco: route: 0 other nets changed
    eco: fill: 307387 squares, equal to release 1.1's

- ``make eco-net-changes``: 20 changed, 9 new, 0 gone, 0 other.
- ``signoff run signoff/gunnlod_core_eco.toml --only frozen,goals``:
  ``nets_rerouted pass 29 (at most 29)``, cells added, removed, moved and
  resized 0. The pending row of the goal is removed.
- ``make eco-equivalence`` and ``make eco-equivalence-release``: both
  EQUIVALENT (exit 0), with ``scan_en`` and ``test_mode`` held at 0.
- The core's whole sign-off (``signoff run signoff/gunnlod_core_eco.toml
  --out build/signoff/gunnlod_core-eco`` at 7c78b78, whose layout is
  byte for byte that of fd18f48): ``SIGNOFF PASS gunnlod_core-eco: 31
  passed``, setup +1.572 ns, hold +0.064 ns, 27.924 mW, IR drop 0.0696%,
  clock skew 0.217 ns (``runs/signoff_core_eco.txt``). Two earlier starts
  of it were killed by the machine's out-of-memory handler after
  ``frozen`` and ``sdc``, and gave no verdict.
- ``make eco-chip-gds``, then the ECO chip's whole sign-off
  (``signoff run signoff/gunnlod_eco.toml --out build/signoff/gunnlod-eco``
  at 0431dcb): ``SIGNOFF OPEN gunnlod-eco: 31 passed; open: frozen``, setup
  +2.117 ns, hold +0.327 ns, 61.807 mW, IR drop 0.587%. ``levels`` now
  passes, since the core passes; ``frozen`` is the chip's pending row
  (sign-off refuses a start equal to the final layout).
- No clock net is rerouted, so none of the worst setup and hold paths of
  the excerpt runs through a clock net that the ECO rerouted.
- ``make eco-stage-faults``: every bad input stops the stage with its own
  message (no free ``sg13g2_dfrbpq_1``; ``eco: 7 DRC markers`` for the
  supply shape on the configuration bit's pin; ``unrouted eco_pileup_veto``;
  ``slack under 2.0 ns``).

Clock rule check
----------------

``eco/ndr_check.py`` (``make eco-clock-rule``) reads the rules from the
ECO's DEF (``NONDEFAULTRULES``) and the layer widths and vias from the
technology LEF. It lists the clock nets whose ``NETS`` entry differs from
release 1.1's, measures each one's wires against its rule's width and every
non-taper shape against the rule's spacing to other nets' wiring, and
measures every other changed net against the spacing of the rule nets that
it passes. Fill and cell pins are not measured, since the fill rules and
the LEF govern them. With no clock net rerouted it passes only after both
DEFs and the rules are read.

==========================================  ====================================================
Input                                       Result
==========================================  ====================================================
attempt 3 ``final.def``                     PASS, 0 clock nets rerouted, 145 shape pairs beside
                                            35 held rule nets, 0 under spacing
attempt 1 ``final.def``                     FAIL, 5 new shapes under a held net's rule spacing
release 1.2 ``final.def`` (8 rerouted)      PASS, 8 nets, 0 under width, 0 under spacing
root net's Metal5 wire moved one track      FAIL, 4 shapes under spacing, made by
(``make eco-clock-rule-fault``)             ``eco/ndr_fault.py``
==========================================  ====================================================

Not checked
-----------

- The width part of the rule check was never seen failing. In DEF a
  non-taper wire of a rule net is drawn at the rule's width by definition,
  and the kit's rule widths equal the layers' own, so no bad input of one
  narrowed wire could be written. Only the spacing part failed on a bad
  input.
- The scratch router's markers between held shapes and fill (792 in
  attempt 3) are left out unread one by one. Sign-off's DRC of the final
  layout judges the real shapes.
