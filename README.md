# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

Three designs are built from this checkout, each at both levels:

- The mission die: release 1.1's RTL (frozen at 9e67a8e, NBINS 36) on a 2480 x 2480 um die. Its chip is routed, signed off and handed off on the routed core's own hand-off views.
- The ECO (release 1.2): configuration bit 55 (`pileup_veto`) on release 1.1's routed core, by a metal-only change on 9 spare cells that reroutes only the 29 touched nets (`eco/README.rst`).
- The compact die, revision B: release 1.2's function with 43 more clock gates in front of 2,593 flip-flops, for less power, on a 2350 x 2350 um die (5,522,500 um2). It is laid out anew by the same scripts with the settings of `flow/compact.mk`, and its sign-off configurations hold the power goals of 19.2 mW for the core and 53.1 mW for the chip.

Release 1.3's compact die, with release 1.2's RTL, is rebuilt from its release commit: `git checkout 19479e1 && make compact-flow signoff-compact-core signoff-compact-chip` (or `make signoff` for the whole release).

## Targets and results

The mission die's and the ECO's figures come from one `make signoff` at commit 19479e1, run from a clean clone with an empty build folder and the committed defaults (13:14 to 17:24 UTC, 14,992 s, ending with `signoff: every step passed`, `runs/release_1.3.rst`). Revision B's figures come from the compact group of `make signoff` on the layout scripts of commit ae75e0e (`make signoff-group-compact SIGNOFF_FLAGS=--record`, 19:24 to 20:00 UTC on 2026-12-25). A trial `make signoff` from a clean clone of dafb6fe with an empty build folder and the committed defaults, started at 20:08 UTC beside other work, ended at 23:57 UTC (13,735 s) with `signoff: every step passed`. It laid out the same revision B core (`final.def` 4675cb58), gave the same sign-off figures and passed all three hand-off checks (23 views each) with the machine at 31.4 GB at most. Its flat chip DRC and density run are in the table, and the rated-duty power, the chip's clock slew and the routed proofs were measured on its layout with the scripts of this commit. Neither is a release run. Since then the compact core drives `out_clk` with a `buf_16`, so the layout that release 1.4 hands off is not the one measured here. Release 1.4's run, from a clean clone alone on the machine, has not been made. "Same" means equal to the mission die's figure.

| target | limit | mission die | ECO | compact die, revision B | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | core PASS, chip PASS | core PASS, chip OPEN on `[frozen]` | core PASS, chip PASS | whole sign-off of each level |
| setup, slow corner, every mode | 8.51 ns, 5% OCV, 0.256 ns uncertainty | core +1.572 ns, chip +2.117 ns | core +1.572 ns, chip +2.117 ns | core +1.695 ns, chip +2.093 ns | sign-off |
| hold, every mode and corner | 0 ns or more, 0.05 ns uncertainty | core +0.064 ns, chip +0.327 ns | core +0.064 ns, chip +0.327 ns | core +0.052 ns, chip +0.317 ns | sign-off |
| power, sustained workload | reported; revision B 19.2 mW core, 53.1 mW chip | core 27.922 mW, chip 61.819 mW | core 27.924 mW, chip 61.807 mW | core 14.774 mW, chip 48.657 mW | sign-off |
| power at the rated duty | reported | not measured | not measured | core 19.507 mW, over its 19.2 mW goal there, chip 70.250 mW (21.3% duty, dafb6fe layout) | `make compact-power-rated` |
| clock tree slew | 150 ps at slow, revision B's target only | 0.171 ns at slow, 59 pins over 150 ps (release 1.3 layout, core alone) | same tree | core alone 0.148 ns and chip 0.195 ns at the `out_clk` pad on the dafb6fe layout. With `out_clk` on a `buf_16`, a test build of 62005a6 read 0.142 ns on both levels and 0.080 ns at that pad. Input pads' nets up to 0.308 ns, not judged | `compact-clock-slew` |
| timing across both levels | met in every mode and corner | setup +1.572 ns, hold +0.063 ns | setup +1.572 ns, hold +0.064 ns | setup +1.695 ns, hold +0.053 ns | `make checks`, `compact-checks` |
| throughput at the output pins | 25 Mhits/s sustained | 25.746 Mhits/s, links 3% fast, 0 lost; 25.000 at the envelope, no margin | 25.746 Mhits/s | 25.746 Mhits/s | sign-off bench, `make bench-rate-envelope` |
| scatter latency | 4 cycles at most | 3 cycles | 3 cycles | 3 cycles | `make bench-scatter`, `eco-bench-netlists`, `compact-bench` |
| cells | about 30,000 | 30,052 | none added | 26,744 (the gates replace 2,240 hold muxes) | core sign-off |
| utilisation | 56% at the start | 55.8% floorplan, 59.0% routed | same | 62.0% floorplan, 63.7% routed (set by the area goal) | core sign-off |
| die area, chip and block | 6,150,400 and 2,812,400 um2; compact 5,535,360 and 2,533,000 | 6,150,400 and 2,812,327 | same | 5,522,500 and 2,532,968 | sign-off goals |
| static IR drop | 2.0% core, 1.0% pads to core | core 0.070%, chip 0.587% | core 0.070%, chip 0.587% | core 0.082%, chip 0.400% | sign-off |
| DRC, LVS, antennas | clean, no waiver | clean at both levels | same | clean at both levels | sign-off |
| flat chip DRC | clean, no waiver | open only on 8,192 off-grid pins in the kit's SRAMs | same | open only on the same 8,192 off-grid pins (clean-clone run at dafb6fe) | `make signoff-chip-flat` |
| density of the core alone | the kit's density rules | AFil.g 32.69%, TM1.c 10.98%, TM2.c 0.00% | TM1.c 11.00%, others same | TM2.c 0.00% only, M2.j passes (trial run) | density variants |
| coverage | 90% lines and branches | 100% lines and branches | same | same | core sign-off |
| mutants | 85%, 70% in control | core 93.3%, control 90%; chip 100%, 95% | same | core 93.3%, control 90%; chip 96.7%, control 100% | sign-off |
| scan | 8 chains through the pads | 880 to 881 flops a chain | chains 0 and 3 at 882 | 881 a chain, flush and capture pass | scan flush and capture |
| equivalence | netlists equal to the RTL | equal at both levels | equal to the patched RTL, and to release 1.1 with the bit at 0 | equal at both levels; synthesized core equal to release 1.2's RTL with `test_mode` at 0 and at 1; routed core equal to its own RTL with `test_mode` at 0 and at 1 (dafb6fe layout) | sign-off, `make revb-equivalence`, `make revb-equivalence-routed` |
| rerouted nets (ECO) | the plan's 29 | not an ECO | 29 | not an ECO | ECO core sign-off goals |
| memory of `make signoff` | within the machine's 47 GB | heavy steps booked 40 GB at most; the highest step peak was 20.6 GB (a flat chip DRC) | same run | not a whole run | `runs/release_1.3.rst` |

At the rated duty revision B's core draws 19.507 mW, 0.307 mW over its 19.2 mW goal, and its chip 70.250 mW, 17.150 mW over its 53.1 mW goal. Both goals are judged on sign-off's figure over the whole workload run, which meets them (14.774 and 48.657 mW). The rated duty is the bench's settled window, where the hit-rate gates pass 21.3% of the core clock's edges, against 11.5% over the whole run (`runs/power.rst`, dafb6fe layout).

Excerpts of each sign-off run, with the worst 10 setup and hold endpoints of every mode and corner and the sha256 of each judged GDS, stand in `runs/signoff_*.txt`. The `compact` excerpts are still release 1.3's compact die (19479e1), and the `revb_first_layout` excerpts are revision B's first layout (87c3489). The release 1.4 run replaces the `compact` excerpts.

## State

Closed:
- One `make signoff` builds, signs off and hands off all three designs within the machine's memory. Heavy steps book their measured peaks from a 40 GB budget and wait their turn. Each step's log line gives its peak, its booking and the machine's memory in use, and `make signoff` records the commit of its checkout.
- Every chip is routed, signed off and handed off on the routed core's hand-off views. The mission chip's layout is the one that release 1.1 handed off.
- The ECO core signs off with only its 29 touched nets rerouted.
- The scatter-latency assertion (every bank write at its SRAM pins within 4 core clock cycles of the merge register) runs in `make bench-scatter`, `eco-bench-netlists` and `compact-bench` within `make signoff`, on the RTL and the netlists. Sign-off's own bench refuses a testbench that reaches inside the design, so it is not there.
- Revision B's RTL is proved equal to release 1.2's, unit by unit register for register, and its output streams equal release 1.2's in all 16 bench runs.

Open (each a row of `signoff/pending` where sign-off counts it):
- Release 1.4's run has not been made. Revision B's sign-off at both levels and its own checks (scan flush through the core and the chip, scan capture through the pads, the X check, flat timing, EM, fill timing, the bench on the routed netlists, the clock slew of both levels, the proofs in test mode, the rated-duty power and the density variant) passed in the compact group and in the trial run at dafb6fe, or were measured on that layout since. They stay open until the release run, alone on the machine, passes them on the layout that it hands off (review rows R10-04, R11-01, R11-03, R11-04, R11-06, R11-08 and R12-01 to R12-04).
- At the rated duty revision B's core is 0.307 mW over its goal and its chip 17.150 mW over the chip's goal, the chip because of the pads. The goals are judged on sign-off's whole-run figure.
- The chip's clock slew check lists the input pads' nets without judging them, because the kit's input pad gives a fall edge of 0.208 ns at slow at its smallest table load. They reach 0.308 ns at slow (`lk0_clk`), since the chip's wires from the pads to the core's clock pins run up to 470 um. Moving the core's clock pins to face their pads waits for a new floorplan.
- The ECO chip's `[frozen]` check cannot judge a start equal to the final layout. A byte compare of the chip databases and a base-layer compare of the GDS stand in.
- The flat chip DRC of each chip finds 8,192 off-grid Metal1 pin shapes, all inside the kit's SRAM layouts.
- The kit's density rules are written for a whole die and fail on each core alone: AFil.g, TM1.c and TM2.c on the mission and ECO cores, TM2.c on the compact core. Each chip passes them over its die.
- Revision B's clock slew had 2 ps to spare at slow on the dafb6fe layout (0.148 ns at a leaf buffer) and 8 ps on a test build of 62005a6 (0.142 ns). Scan shift (`scan_en` at 1) has no equivalence proof, and sign-off's RTL check leaves one register of `u_hist` (`running[8]`) undecided, though the unit proof of `gl_hist` decides it and the `drops` and `capacity` runs set it with equal output streams.
- The compact core's placer raised the density from the 0.55 set to 0.56 to 0.58, and its global route leaves gcell edges over the router's adjusted capacity in the bank spine. Each has free tracks, the router's own overflow is 0 and detailed routing ends clean.
- Sign-off's extraction leaves the metal fill out. `make checks-fill-timing` times both corners with it.
- Four mutant proofs of `make mutant-proofs` stay undecided (`runs/verification.rst`). Three are for the mission die's survivors (chip 90, core 26 and 30) and one for revision B's chip survivor 32 (`u_sort.entry_flush` never reset), whose reset value no read can reach by the argument in that record.
- The locked bench patch names the simulator outside `tools/`.
- `make bench-sweeps` reads the link skew on the testbench's clock phases, where 4-hit slices at NBINS 36 tolerate link 0 up to 320 ns behind link 1. The specification gives 310 ns, the delay that holds at any phase, so the sweep reports that figure as different and fails. Its other figures and all 650 runs agree (`runs/nbins_sweep.rst`, commit 306eded).

## Revision B

Revision B keeps release 1.2's function and puts 43 more clock gates on 2,593 flip-flops that hold their value in most cycles, for a core power goal of 19.2 mW (30% below release 1.3's compact core at 27.435 mW). The plan (`doc/clocking_revb.rst`) was reviewed before the RTL was written (round 10 of `doc/design_review.rst`), and reviewed again before its release run (round 11). The RTL is a patch series in `revb/patches`, applied by `make revb-src` to a copy of release 1.2's sources. `make revb-equivalence` proves the synthesized revision B equal to release 1.2's RTL with the new gates read as enables, with `test_mode` at 0 and at 1, `make revb-equivalence-routed` proves the routed core's netlist equal to revision B's RTL with `test_mode` at 0 and at 1, `make revb-equivalence-units` proves each unit with new gates register for register, and `make revb-bench-compare` finds the output streams of all 16 bench runs equal on both designs. Power by unit and at the rated duty is in `runs/power.rst`, the clock slew in `runs/revb_clock_slew.rst` and the scan paths between gate subtrees in `runs/shift_crossings.rst`.

| figure | goal | revision B | release 1.3's compact die |
|---|---|---|---|
| core power, sustained workload | 19.2 mW at most | 14.774 mW | 27.435 mW |
| chip power | 53.1 mW at most | 48.657 mW | 61.318 mW |
| core power, rated duty | reported (goal on the row above) | 19.507 mW | 30.512 mW |
| chip power, rated duty | reported | 70.250 mW | 81.255 mW |
| setup, slow corner | 0 ns or more | core +1.695 ns, chip +2.093 ns | core +1.703 ns, chip +1.824 ns |
| hold, every corner | 0 ns or more | core +0.052 ns, chip +0.317 ns | core +0.050 ns, chip +0.379 ns |

## Building

You need the machine's `signoff` command, OpenROAD (pictures), KLayout (GDS), Verilator, Python 3 and the PDK ihp-sg13g2 under `$PDK_ROOT`. The tools that synthesize, route, simulate and check equivalence, with their versions and the steps that each runs, are listed in `tools/README.rst`. Every result is written under `build/`.

| command | what it does |
|---|---|
| `make ci` | the CI checks (function sign-off, early flow and sign-off, equivalence, scan flush), which `.ci/run` runs after installing what they use |
| `make core-place`, `make core-backend` | core to placement, then to GDS and timing views |
| `make chip-gds` | the chip from synthesis to GDS |
| `make signoff` | the mission die, the ECO and the compact die (revision B) built, signed off, checked and handed off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release-records RECORD_LOG=L` | excerpts of each sign-off run and the step table of a `make signoff` run into `runs/`, for the commit that the run recorded |
| `make handoff` | hand-off views of every design with their manifests and checks |
| `make compact-NAME` | the mission's target NAME for the compact die, in `build/compact` (`make compact-flow` to GDS) |
| `make eco-core`, `make eco-bench` | the ECO stage, and the bench on the patched sources |
| `make revb-src`, `make revb-equivalence`, `make revb-equivalence-units`, `make revb-bench-compare` | revision B's sources, its proofs against release 1.2, and the bench on both |
| `make revb-equivalence-routed` | the routed compact core's netlist against revision B's RTL, with `test_mode` at 0 and at 1 |
| `make compact-power-rated` | the compact die's power over the bench's settled window of the workload run |
| `make bench-rate-envelope`, `make bench-sweeps`, `make mutant-proofs` | longer runs outside CI |

You rebuild an earlier release with `git checkout COMMIT && make signoff`.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: ports, clocks, formats, slice rules, register ring, reset, test |
| `doc/interface.rst` | behaviour at the ports and registers |
| `doc/integration.rst` | the core in a chip and the chip on a board |
| `doc/constraints.rst` | port budgets and timing exceptions with their reasons |
| `doc/flow.rst`, `doc/chip.rst` | core flow, chip floorplan and die size |
| `doc/padlist.rst`, `doc/bus_plan.rst` | pad list and cross-die buses (generated), with `_compact` editions for revision B |
| `doc/clocking_revb.rst` | clocking plan of revision B, the compact die |
| `doc/release_notes.rst` | each release's run, steps and figures |
| `doc/design_review.rst` | review findings, fixes and the runs that show them (full cases in `runs/review_findings.rst`) |
| `eco/README.rst` | the ECO's function, plan and make rules |
| `runs/` | run records and the run table |
| `tools/README.rst` | tool versions and which tool runs each step |
