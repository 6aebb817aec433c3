# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

Three designs are built from this checkout, each at both levels:

- The mission die: release 1.1's RTL (frozen at 9e67a8e, NBINS 36) on a 2480 x 2480 um die. Its chip is routed, signed off and handed off on the routed core's own hand-off views.
- The ECO (release 1.2): configuration bit 55 (`pileup_veto`) on release 1.1's routed core, by a metal-only change on 9 spare cells that reroutes only the 29 touched nets (`eco/README.rst`).
- The compact die: release 1.2's function on a 2350 x 2350 um die (5,522,500 um2), laid out anew by the same scripts with the settings of `flow/compact.mk`.

Revision B of the compact die, with 43 more clock gates for less power, is in progress. Both of its levels sign off, at 14.579 mW for the core and 48.461 mW for the chip, but it has no release run yet (Revision B below).

## Targets and results

Every figure below comes from one `make signoff` at commit 19479e1, run from a clean clone with an empty build folder and the committed defaults (13:14 to 17:24 UTC, 14,992 s, ending with `signoff: every step passed`, `runs/release_1.3.rst`). "Same" means equal to the mission die's figure.

| target | limit | mission die | ECO | compact die | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | core PASS, chip PASS | core PASS, chip OPEN on `[frozen]` | core PASS, chip PASS | whole sign-off of each level |
| setup, slow corner, every mode | 8.51 ns, 5% OCV, 0.256 ns uncertainty | core +1.572 ns, chip +2.117 ns | core +1.572 ns, chip +2.117 ns | core +1.703 ns, chip +1.824 ns | sign-off |
| hold, every mode and corner | 0 ns or more, 0.05 ns uncertainty | core +0.064 ns, chip +0.327 ns | core +0.064 ns, chip +0.327 ns | core +0.050 ns, chip +0.379 ns | sign-off |
| power, sustained workload | reported | core 27.922 mW, chip 61.819 mW | core 27.924 mW, chip 61.807 mW | core 27.435 mW, chip 61.318 mW | sign-off |
| timing across both levels | met in every mode and corner | setup +1.572 ns, hold +0.063 ns | setup +1.572 ns, hold +0.064 ns | setup +1.702 ns, hold +0.050 ns | `make checks`, `compact-checks` |
| throughput at the output pins | 25 Mhits/s sustained | 25.746 Mhits/s, links 3% fast, 0 lost; 25.000 at the envelope, no margin | 25.746 Mhits/s | 25.746 Mhits/s | sign-off bench, `make bench-rate-envelope` |
| scatter latency | 4 cycles at most | 3 cycles | 3 cycles | 3 cycles | `make bench-scatter`, `eco-bench-netlists`, `compact-bench` |
| cells | about 30,000 | 30,052 | none added | 29,938 | core sign-off |
| utilisation | 56% at the start | 55.8% floorplan, 59.0% routed | same | 62.0% floorplan, 65.2% routed (set by the area goal) | core sign-off |
| die area, chip and block | 6,150,400 and 2,812,400 um2; compact 5,535,360 and 2,533,000 | 6,150,400 and 2,812,327 | same | 5,522,500 and 2,532,968 | sign-off goals |
| static IR drop | 2.0% core, 1.0% pads to core | core 0.070%, chip 0.587% | core 0.070%, chip 0.587% | core 0.086%, chip 0.743% | sign-off |
| DRC, LVS, antennas | clean, no waiver | clean at both levels | same | clean at both levels | sign-off |
| flat chip DRC | clean, no waiver | open only on 8,192 off-grid pins in the kit's SRAMs | same | same | `make signoff-chip-flat` |
| density of the core alone | the kit's density rules | AFil.g 32.69%, TM1.c 10.98%, TM2.c 0.00% | TM1.c 11.00%, others same | M2.j 34.90%, TM2.c 0.00% | density variants |
| coverage | 90% lines and branches | 100% lines and branches | same | same | core sign-off |
| mutants | 85%, 70% in control | core 93.3%, control 90%; chip 100%, 95% | same | same | sign-off |
| scan | 8 chains through the pads | 880 to 881 flops a chain | chains 0 and 3 at 882 | 881 a chain | scan flush and capture |
| equivalence | netlists equal to the RTL | equal at both levels | equal to the patched RTL, and to release 1.1 with the bit at 0 | equal at both levels | sign-off, `make eco-equivalence-release` |
| rerouted nets (ECO) | the plan's 29 | not an ECO | 29 | not an ECO | ECO core sign-off goals |
| memory of `make signoff` | within the machine's 47 GB | heavy steps booked 40 GB at most; the highest step peak was 20.6 GB (a flat chip DRC) | same run | same run | `runs/release_1.3.rst` |

Excerpts of each sign-off run, with the worst 10 setup and hold endpoints of every mode and corner and the sha256 of each judged GDS, stand in `runs/signoff_*.txt`.

## State

Closed:
- One `make signoff` builds, signs off and hands off all three designs within the machine's memory: heavy steps book their measured peaks from a 40 GB budget and wait their turn.
- Every chip is routed, signed off and handed off on the routed core's hand-off views. The mission chip's layout is the one that release 1.1 handed off.
- The ECO core signs off with only its 29 touched nets rerouted.
- The compact die signs off at both levels on its 2350 um die. Its route stage stops on the router's own overflow, which is 0.
- The scatter-latency assertion (every bank write at its SRAM pins within 4 core clock cycles of the merge register) runs in `make bench-scatter`, `eco-bench-netlists` and `compact-bench` within `make signoff`, on the RTL and the netlists. Sign-off's own bench refuses a testbench that reaches inside the design, so it is not there.

Open (each a row of `signoff/pending` where sign-off counts it):
- The ECO chip's `[frozen]` check cannot judge a start equal to the final layout. A byte compare of the chip databases and a base-layer compare of the GDS stand in.
- The flat chip DRC of each chip finds 8,192 off-grid Metal1 pin shapes, all inside the kit's SRAM layouts.
- The kit's density rules are written for a whole die and fail on each core alone: AFil.g, TM1.c and TM2.c on the mission and ECO cores, M2.j and TM2.c on the compact core. Each chip passes them over its die.
- The compact core's placer raised the density from the 0.55 set to 0.56 to 0.58, and its global route leaves 47 gcell edges over the router's adjusted capacity in the bank spine above channel B. Each has free tracks, the router's own overflow is 0 and detailed routing ends clean.
- Sign-off's extraction leaves the metal fill out. `make checks-fill-timing` times both corners with it.
- Three mutant proofs of `make mutant-proofs` stay undecided (`runs/verification.rst`).
- The locked bench patch names the simulator outside `tools/`.
- Revision B of the compact die has no release run yet, and so no flat chip DRC, density run, hand-off or own checks of its layout. The register-for-register form of its RTL proof is undecided, as it is for release 1.2 itself, and sign-off's RTL check leaves one register of `u_hist` undecided (`runs/revb_layout.rst`).

## Revision B

Revision B keeps release 1.2's function and puts 43 more clock gates on 2,593 flip-flops that hold their value in most cycles, for a core power goal of 19.2 mW (30% below the compact core's 27.435 mW). The plan (`doc/clocking_revb.rst`) was reviewed before the RTL was written, and its six findings are round 10 of `doc/design_review.rst`. The RTL is a patch series in `revb/patches`, applied by `make revb-src` to a copy of release 1.2's sources. `make revb-equivalence` proves the synthesized revision B equal to release 1.2's RTL with the new gates read as enables, and `make revb-bench-compare` finds the output streams of all 16 bench runs equal on both designs. Its first layout signs off at both levels (`runs/revb_layout.rst`, sign-off runs at 87c3489):

| figure | goal | revision B | compact die |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | core PASS, chip PASS | core PASS, chip PASS |
| core power, sustained workload | 19.2 mW at most | 14.579 mW | 27.435 mW |
| chip power | 53.1 mW at most | 48.461 mW | 61.318 mW |
| setup, slow corner | 0 ns or more | core +1.538 ns, chip +2.181 ns | core +1.703 ns, chip +1.824 ns |
| hold, every corner | 0 ns or more | core +0.046 ns, chip +0.348 ns | core +0.050 ns, chip +0.379 ns |

Its release run, with `compact` made revision B, is the next step.

## Building

You need the machine's `signoff` command, OpenROAD (pictures), KLayout (GDS), Verilator, Python 3 and the PDK ihp-sg13g2 under `$PDK_ROOT`. The tools that synthesize, route, simulate and check equivalence, with their versions and the steps that each runs, are listed in `tools/README.rst`. Every result is written under `build/`.

| command | what it does |
|---|---|
| `make ci` | the CI checks (function sign-off, early flow and sign-off, equivalence, scan flush), which `.ci/run` runs after installing what they use |
| `make core-place`, `make core-backend` | core to placement, then to GDS and timing views |
| `make chip-gds` | the chip from synthesis to GDS |
| `make signoff` | the mission die, the ECO and the compact die built, signed off, checked and handed off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release-records RECORD_COMMIT=C RECORD_LOG=L` | excerpts of each sign-off run and the step table of a `make signoff` run into `runs/` |
| `make handoff` | hand-off views of every design with their manifests and checks |
| `make compact-NAME` | the mission's target NAME for the compact die, in `build/compact` (`make compact-flow` to GDS) |
| `make eco-core`, `make eco-bench` | the ECO stage, and the bench on the patched sources |
| `make revb-src`, `make revb-equivalence`, `make revb-bench-compare` | revision B's sources, its proof against release 1.2, and the bench on both |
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
| `doc/clocking_revb.rst` | clocking plan of the compact die's revision B |
| `doc/release_notes.rst` | each release's run, steps and figures |
| `doc/design_review.rst` | review findings, fixes and the runs that show them (full cases in `runs/review_findings.rst`) |
| `eco/README.rst` | the ECO's function, plan and make rules |
| `runs/` | run records and the run table |
| `tools/README.rst` | tool versions and which tool runs each step |
