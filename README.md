# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

Three designs are built from this checkout, each at both levels:

- The mission die: release 1.1's RTL (frozen at 9e67a8e, NBINS 36) on a 2480 x 2480 um die. From release 1.3 on, its chip is routed, signed off and handed off on the routed core's own hand-off views.
- The ECO (release 1.2): configuration bit 55 (`pileup_veto`) on release 1.1's routed core, by a metal-only change on 9 spare cells that reroutes only the 29 touched nets (`eco/README.rst`).
- The compact die: release 1.2's function on a 2350 x 2350 um die (5,522,500 um2, 90% of the mission's die at most), laid out anew by the same scripts with the settings of `flow/compact.mk` (Chip floorplan and integration, Compact die).

## Targets and results

The mission die's and the ECO's sign-off figures come from `make signoff SIGNOFF_FLAGS=--record` at commit 80cb778, in a build folder filled from empty at that commit, which ended with `signoff: every step passed` after 2 h 12 min (`runs/release_1.3.rst`). The compact die's come from its own runs at commits 8900564 and 77557b3 (`runs/compact.rst`). The run column names any other source. "Same" means equal to the mission die's figure.

| target | limit | mission die | ECO | compact die | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | core PASS (29), chip PASS (30) | core PASS (31), chip OPEN on `[frozen]` | core PASS (29), chip PASS (30) | whole sign-off of each level |
| setup, slow corner, every mode | 8.51 ns, 5% OCV, 0.256 ns uncertainty | core +1.572 ns, chip +2.117 ns | core +1.572 ns, chip +2.117 ns | core +1.703 ns, chip +1.824 ns | sign-off |
| hold, every mode and corner | 0 ns or more, 0.05 ns uncertainty | core +0.064 ns, chip +0.327 ns | core +0.064 ns, chip +0.327 ns | core +0.050 ns, chip +0.379 ns | sign-off |
| timing across both levels | met in every mode and corner | setup +1.572 ns, hold +0.063 ns | same | setup +1.702 ns, hold +0.050 ns | `make checks`, `compact-checks` |
| placed timing, ideal clocks | within 5% of the period | WNS +1.161 ns (release 1.0) | same placement | WNS +1.160 ns | `runs/core_place_timing.txt`, `runs/compact.rst` |
| throughput at the output pins | 25 Mhits/s sustained | 25.746 Mhits/s, links 3% fast, 0 lost; 25.000 at the envelope, no margin | bench passes | 25.746 Mhits/s | bench `rate`, `make bench-rate-envelope` |
| scatter latency | 4 cycles at most | 3 cycles | 3 cycles | 3 cycles | `make bench-scatter`, `eco-bench`, `compact-bench` |
| cells | about 30,000 | 30,052 | none added | 29,938 | core sign-off |
| utilisation | 56% at the start | 55.8% floorplan, 59.0% routed | same | 62.0% floorplan, 65.2% routed (forced by the area goal) | core sign-off |
| die area, chip and block | 6,150,400 and 2,812,400 um2; compact 5,535,360 and 2,533,000 | 6,150,400 and 2,812,327 | same | 5,522,500 and 2,532,968 | sign-off goals |
| static IR drop | 2.0% core, 1.0% pads to core | core 0.070%, chip 0.587% | same | core 0.086%, chip 0.743% | sign-off |
| current density | DC limits of the LEF | 10.2% of the limit (core), 4.8% (chip) | same | 11.5% | `make checks-em`, `compact-checks` |
| DRC, LVS, antennas | clean, no waiver | clean at both levels | same | clean at both levels | sign-off |
| flat chip DRC | clean, no waiver | open only on 8,192 off-grid pins in the kit's SRAMs | same | open only on 8,192 off-grid pins in the kit's SRAMs | `make signoff-chip-flat` |
| density of the core alone | the kit's density rules | AFil.g 32.69%, TM1.c 10.98%, TM2.c 0.00% under their minimum | TM1.c 11.00%, others same | TopMetal1 and Activ fill drawn | `make signoff-core-density` |
| coverage | 90% lines and branches | 100% lines and branches with the extra bench (99.5% of branches by the twelve release runs alone) | same | 100% lines and branches | core sign-off |
| mutants | 85%, 70% in control | core 93.3%, control 90%; chip 100%, 95% | same | same | sign-off |
| scan | 8 chains through the pads | 880 to 881 flops a chain | chains 0 and 3 at 882 | 881 a chain | scan flush and capture |
| equivalence | netlists equal to the RTL | equal at both levels | equal to the patched RTL, and to release 1.1 with the bit at 0 (`scan_en`, `test_mode` at 0) | equal at both levels | sign-off, `make eco-equivalence-release` |
| rerouted nets (ECO) | the plan's 29 | not an ECO | 29 | not an ECO | ECO core sign-off goals |

## State

Closed:
- Every chip is routed, signed off and handed off on one set of core views, the routed core's hand-off views (R8-01). The mission chip's layout is the one that release 1.1 handed off; release 1.1's own sign-off had judged a chip routed on the placement-stage estimate (R8-04).
- The mission die signs off at both levels, with its flat timing, own checks and both hand-off sets passing.
- The ECO core signs off with `nets_rerouted` 29: only the touched nets are routed, every clock net and release 1.1's fill stay as they were, and an own check holds new wires to the clock nets' non-default spacing.
- The compact die signs off at both levels on a 2350 um die, with TopMetal1 and Activ fill in the core.
- `make signoff` runs the three designs in groups side by side and writes and checks every hand-off set.

Open (each a row of `signoff/pending` where sign-off counts it):
- The whole `make signoff` with the compact die included has not run in one call: the release 1.3 run at 80cb778 covers the mission die and the ECO, and the compact die's steps ran one by one on its branch (`runs/release_1.3.rst`).
- ECO chip: `[frozen]` cannot judge a start equal to the final layout, a plain miss with the `cmp` and base-layer compare standing in.
- Flat chip DRC of all three chips: `metal1_pin_Offgrid` on the kit's SRAM pins alone.
- Core density alone on the mission die and the ECO: AFil.g, TM1.c and TM2.c, which are written for a whole die. TM2.c stays open on the compact core too.
- Compact core: 47 gcell edges over the router's adjusted capacity at the route stage (each with free tracks, mission 2), and its guided placement ran at a density of 0.56 to 0.58 where 0.55 is set (R8-21, R8-26).
- Sign-off's extraction leaves the metal fill out. `make checks-fill-timing` stands in (`runs/fill_timing.rst`).
- `make mutant-proofs` leaves chip 90, core 26 and core 30 undecided (`runs/verification.rst`).
- The scatter-latency assertion runs in `make bench-scatter`, outside sign-off's bench (tool row).
- The locked bench patch names the simulator outside `tools/` and cannot change.
- Further open items of earlier releases are listed in `doc/release_notes.rst`.

## Building

You need the machine's `signoff` command, OpenROAD (pictures), KLayout (GDS), Verilator, Python 3 and the PDK ihp-sg13g2 under `$PDK_ROOT`. The tools that synthesize, route, simulate and check equivalence, with their versions and the steps that each runs, are listed in `tools/README.rst`. Every result is written under `build/`.

| command | what it does |
|---|---|
| `make ci` | the CI checks (function sign-off, early flow and sign-off, equivalence, scan flush), which `.ci/run` runs after installing what they use |
| `make core-place`, `make core-backend` | core to placement, then to GDS and timing views |
| `make chip-gds` | the chip from synthesis to GDS |
| `make signoff` | the mission die, the ECO and the compact die built, signed off, checked and handed off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | hand-off views of every design with their manifests and checks |
| `make compact-NAME` | the mission's target NAME for the compact die, in `build/compact` (`make compact-flow` to GDS) |
| `make eco-core`, `make eco-bench` | the ECO stage, and the bench on the patched sources |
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
| `doc/padlist.rst`, `doc/bus_plan.rst` | pad list and cross-die buses (generated); `_compact` editions for the compact die |
| `doc/release_notes.rst` | each release's run, steps and figures |
| `doc/design_review.rst` | review findings, fixes and the runs that show them |
| `eco/README.rst` | the ECO's function, plan and make rules |
| `runs/` | run records and the run table |
| `tools/README.rst` | tool versions and which tool runs each step |
