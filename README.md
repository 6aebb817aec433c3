# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

Two designs are built from this checkout. The mission die is release 1.1 (commit 00bb808, RTL frozen at 9e67a8e, NBINS 36). The ECO is release 1.2, which adds configuration bit 55 (`pileup_veto`) to release 1.1's routed core by a metal-only change on 9 spare cells (`eco/README.rst`).

## Targets and results

The mission die's figures come from the release 1.1 run at 00bb808 and the ECO's from the release 1.2 run at 6fbf4cd, each `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder, unless the run column names another. The ECO column says "same" where its figure equals the mission die's. The release 1.2 run ended with exit 0, but a `make handoff-views` started by hand ran beside it in the same build and routed the chip again, and its hand-off then exited 2 (release 1.1's set failing its check on a chip built on other core views). The details are in `doc/release_notes.rst`.

| target | limit | mission die | ECO | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | core and chip PASS (29 and 30 checks) | core and chip OPEN on their pending rows | `make signoff` |
| setup, slow corner, every mode | 117.5 MHz (8.51 ns), 5% OCV, 0.256 ns uncertainty | core +1.572 ns, chip +2.149 ns | core +1.573 ns, chip same | core and chip sign-off |
| hold, every mode and corner | 0 ns or more, 0.05 ns uncertainty | core +0.064 ns, chip +0.325 ns | core same, chip +0.326 ns | core and chip sign-off |
| timing across both levels | met in every mode and corner | setup +1.572 ns, hold +0.063 ns | same | `make checks-flat-timing` |
| placed timing, ideal clocks | within 5% of the period | WNS +1.161 ns | same placement | `make core-timing` at release 1.0 |
| throughput at the output pins | 25 Mhits/s sustained | 25.746 Mhits/s with the links 3% fast, 0 lost (25.000 at the envelope, with no margin) | bench passes | bench `rate`, and `make bench-rate-envelope` at 4f1be98 |
| scatter latency | 4 cycles at most | 3 cycles | assertion passes | `make bench-scatter`, `make eco-bench` |
| cells | about 30,000 | 30,052 | none added | core sign-off |
| utilisation | 56% at the start | 55.8% floorplan, 59.0% routed | same | core sign-off |
| die and block area | 6,150,400 and 2,812,400 um2 | 6,150,400 and 2,812,327 um2 | same | sign-off goals |
| static IR drop | 2.0% core, 1.0% pads to core | core 0.070%, chip 0.587% | same | core and chip sign-off |
| current density | DC limits of the LEF | 10.2% of the limit (core), 4.8% (chip) | same | `make checks-em` |
| DRC, LVS, antennas | clean, no waiver | clean at both levels | same | core and chip sign-off |
| flat chip DRC | clean, no waiver | open on 8,192 off-grid pins in the kit's SRAMs | same | `make signoff-chip-flat` |
| density of the core alone | the kit's density rules | AFil.g 32.69%, TM1.c 10.98%, TM2.c 0.00% under their minimum | TM1.c 11.01%, the others same | `make signoff-core-density` |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | same | core sign-off |
| mutants | 85%, 70% in control | core 93.3%, control 90% | same | core sign-off |
| scan | 8 chains through the pads | 880 to 881 flops a chain, flush and capture pass | chains 0 and 3 at 882, flush and capture pass | `make scan-flush-chip`, `scan-capture` |
| equivalence | netlists equal to the RTL | equal at both levels | equal to the patched RTL, and to release 1.1 with the bit at 0 | sign-off, `make eco-equivalence-release` |
| rerouted nets (ECO) | 29, the plan's count | not an ECO | 40 | `make eco-net-changes` |

## State

Closed:
- Both designs are built from committed files by one `make signoff`, and every own check of both passes.
- The mission die signs off at both levels, and its flat timing passes in every mode and corner.
- The ECO is equal to the patched RTL and, with the bit at 0, to release 1.1. Every base layer of both GDS equals release 1.1's, and the bench's `pileup` run passes on the ECO's netlists and fails on release 1.1's.

Open (each a row of `signoff/pending` where sign-off counts it):
- The chip is routed on the chip's own estimate of the core's views and signed off on the core's hand-off views, and a later `make` in the same build routes it again (R7-10). In the release 1.2 run, the hand-off of release 1.1's set therefore failed its check.
- ECO core: `nets_rerouted` is 40 against the plan's 29, because the router routes 8 clock nets anew on any reload and moves 3 neighbours.
- ECO chip: `[frozen]` cannot judge a start equal to the final layout, and the levels check follows the core's OPEN.
- Flat chip DRC: `metal1_pin_Offgrid` on the kit's SRAM pins.
- Core density alone: AFil.g, TM1.c and TM2.c, which are written for a whole die. TopMetal1 fill is not drawn (R7-08).
- Sign-off's extraction leaves the metal fill out. `make checks-fill-timing` stands in (`runs/fill_timing.rst`).
- `make mutant-proofs` leaves chip 90, core 26 and core 30 undecided (`runs/verification.rst`).
- Further open items of release 1.1 are listed in `doc/release_notes.rst`.

## Building

You need the machine's `signoff` command, OpenROAD (pictures), KLayout (GDS), Verilator, Python 3 and the PDK ihp-sg13g2 under `$PDK_ROOT`. The tools that synthesize, route, simulate and check equivalence, with their versions and the steps that each runs, are listed in `tools/README.rst`. Every result is written under `build/`.

| command | what it does |
|---|---|
| `make ci` | the CI checks (function sign-off, early flow and sign-off, equivalence, scan flush), which `.ci/run` runs after installing what they use |
| `make core-place`, `make core-backend` | core to placement, then to GDS and timing views |
| `make chip-gds` | the chip from synthesis to GDS |
| `make signoff` | both releases built, signed off and checked (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | hand-off views of both designs with their manifests and checks |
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
| `doc/padlist.rst`, `doc/bus_plan.rst` | pad list and cross-die buses (generated) |
| `doc/release_notes.rst` | each release's run, steps and figures |
| `doc/design_review.rst` | review findings, fixes and the runs that show them |
| `eco/README.rst` | the ECO's function, plan and make rules |
| `runs/` | run records and the run table |
| `tools/README.rst` | tool versions and which tool runs each step |
