Release 1.2 equivalence
=======================

The ECO'd core is proved equal to two references. ``make eco-equivalence``
compares its routed netlist with the patched RTL, and ``make
eco-equivalence-release`` compares it, with ``pileup_veto`` held at 0, with
release 1.1's routed core. Both netlists are written from the final
databases (``build/eco/core/final.odb`` and ``build/core/final.odb``), and
``eco/hold_net.py`` ties the configuration bit's net ``eco_pileup_veto`` to
0 in the second run.

Both proofs hold ``scan_en`` and ``test_mode`` at 0 as constants. They say
nothing about scan shift, capture, the test-mode clock muxes or the reset
bypass, so a difference that only ``scan_en`` = 1 or ``test_mode`` = 1
selects would pass them. Sign-off's own ``equiv`` and ``rtl`` checks compare
with ``scan_en`` = 0 only as well. The scan chains of the ECO'd core are
checked by ``make eco-scan-flush`` and ``make eco-scan-capture``, which
were not run again here.

Results
-------

Both targets were run at commit b3b996d on 2026-12-25 (02:52 to 02:53 UTC),
4 threads, on the release 1.2 build. Each ended with a proof (exit 0).

=================================  ===========================  ===========================
                                   ``eco-equivalence``          ``eco-equivalence-release``
=================================  ===========================  ===========================
reference                          patched RTL (NBINS 36)       release 1.1's routed core
candidate                          ECO'd routed core            ECO'd routed core,
                                                                ``eco_pileup_veto`` at 0
held inputs                        ``scan_en`` 0,               ``scan_en`` 0,
                                   ``test_mode`` 0              ``test_mode`` 0
compare points compared            2,426                        38,099
of them outputs                    15                           15
of them sequential inputs          99                           35,770
of them macro pins                 2,312                        2,314
macros compared at their pins      10                           12
registers (reference, candidate)   7,308, 7,174                 7,174, 7,174
wall time                          8 s                          3 s
=================================  ===========================  ===========================

- Registers are free in both runs, so they are not paired one to one. That
  is why the RTL proof compares only the outputs, the macro pins and 99
  sequential inputs, while the release proof, with the same registers on
  both sides, compares every register input.
- Both runs start from reset (``rst_n`` low), with the five clocks taken as
  asynchronous and no check of glitches on clocks and resets. Crossings are
  left to sign-off.
- In the RTL proof the synthesis stages of the patched RTL served only as
  data. Their guided pass left 938 compare points undecided, and the
  unguided search decided all 2,426. Two candidate cells that only load a
  net were left out of the compare.
- The counts come from each run's ``report.json`` under
  ``build/eco/eq/patched`` and ``build/eco/eq/release``.
