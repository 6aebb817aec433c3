# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

## Release 1.0

Release 1.0 is the design at commit 54f5264. `make signoff SIGNOFF_FLAGS=--record`, run once from a clean checkout of it with an empty build folder, ended with `signoff: every step passed` after 51 min (`runs/release_1.0.rst`).

- Rebuild release 1.0: `git checkout 54f5264 && make signoff` in a clean clone with an empty `build/`; the run takes about 50 min on 15 cores.
- Commits 2286e75 to 0d6c265 follow the run. They add its records (`runs/release_1.0.rst`, the renewed `runs/signoff.csv`, the regenerated bus plan and picture) and this README; a0bd217 also rewrites the specification (Physical plan), the flow, integration and constraints documents and the chip document with the run's figures. None of them changes RTL, constraints, flow or sign-off configuration.
- Commit 0d6c265 is the last commit of release 1.0.

| step | verdict |
|---|---|
| core sign-off (`signoff run signoff/gunnlod_core.toml`) | SIGNOFF PASS, 29 checks |
| chip sign-off (`signoff run signoff/gunnlod.toml`) | SIGNOFF PASS, 30 checks, the core's PASS found by the levels check |
| flat timing of both levels (`make checks-flat-timing`) | PASS in func, shift and capture at slow and fast |
| clock insertion and skew (`make checks-clock-tree`) | written for every clock at slow and fast |
| supply current density (`make checks-em`) | PASS at both levels |
| bus plan (`make checks-bus-plan`) | `doc/bus_plan.rst` regenerated |
| floorplan and scan targets (`make core-check-floorplan`) | every target passes |
| scan flush, core netlist and chip netlist through the pads | 8 of 8 chains at each |
| scan capture (`make scan-capture`) | 8 of 8 chains, 6,713 bits compared |
| four-state reset check on the final netlists (`make xcheck-netlist`) | PASS |
| scatter-latency assertion (`make bench-scatter`) | PASS on the RTL and four netlists |
| hand-off views (`make handoff`, after the run) | `PASS, 23 views of 2 levels` |

Both sign-off runs give SIGNOFF PASS with no pending row. Outside sign-off, `make mutant-proofs` fails: three surviving mutants are undecided after 2,400 s (State, Open).

## Targets and results

Every figure below comes from the release run at commit 54f5264 (`runs/release_1.0.rst`, `runs/signoff_core.txt`, `runs/signoff_chip.txt`), unless the row names another run.

| target | requirement or limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.256 ns | setup slack +1.648 ns (func), +17.764 ns (shift, capture) | core sign-off |
| placed timing, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | func WNS +1.161 ns, TNS 0 ns | `make core-timing` on the release build (`runs/core_place_timing.txt`) |
| hold, slow and fast, every mode | 0 ns or more, 0.05 ns uncertainty | core +0.074 ns worst (fast); chip +0.454 ns | core and chip sign-off |
| link, host and ring clocks | 100, 100 and 10 MHz | met in every mode and corner | core sign-off |
| timing across both levels | setup and hold met in every mode and corner | flat: setup +1.346 ns (func, slow), hold +0.074 ns (fast); every mode passes | `make checks-flat-timing` |
| throughput, both links back to back | 25 Mhits/s sustained | 25.00 Mhits/s measured at the output pins (slope 24.998 over the 71.6 us window, resolution 0.01 Mhits/s); 0 hits lost | bench `workload`, RTL and four netlists |
| throughput against NBINS | independent of NBINS 16 to 48 within the specification's envelope | 650 of 650 skew and short-slice runs equal to the model; envelope and skew table in the specification (Throughput) | `make bench-sweeps` at dd0a7e6 (`runs/nbins_sweep.rst`) |
| scatter latency, merge register to bank write | 4 cycles at most, as a testbench assertion | every write at 3 cycles, at the bank SRAM pins, in all 12 runs on the RTL and four netlists | `make bench-scatter` |
| cells | about 30,000 (ceiling 60,000) | 30,052 logic cells at NBINS 36 (32,159 with the mapper's buffers) | core sign-off `size` |
| utilisation | 56% at the start | 55.8% at the floorplan, 57.0% placed, 58.3% routed | core floorplan, floorplan check, core sign-off |
| outline | fixed at RTL freeze; locked goals 2,812,400 um2 (core), 6,150,400 um2 (chip) | block 1675.68 x 1678.32 um (2,812,327 um2); die 2480 x 2480 um (6,150,400 um2) | sign-off goals at both levels |
| static IR drop | 2.0% in the core, 1.0% pads to core (3% a rail) | core 0.082% at 26.94 mW; chip 0.566% (6.79 mV) at 60.82 mW with the pads | core and chip sign-off |
| supply current density | DC limits of the technology LEF | worst 10.1% of the limit (core Metal1 rails); chip pads, ring and straps under 5% | `make checks-em` |
| DRC, LVS, antennas, routing | clean, no waiver | 0 DRC markers at both levels (main, extra and density rules at the chip), LVS clean, 0 antenna violations | core and chip sign-off |
| coverage | 90% lines and branches | 100% lines, 99.5% branches (378 of 380) | core and chip sign-off |
| mutants | 85% of 30, 70% of 20 in control | chip 100% (30 of 30), 90% (18 of 20); core 93.3% (28 of 30), 90% (18 of 20) | chip and core sign-off |
| scan | 8 chains through the link and output data pads, full scan | 8 chains of 880 to 881 flops, 18 lockup latches, no chain begins on its entry pin's own link clock; flush passes on the core's and the chip's final netlists; one capture pattern passes | `make scan-flush-final`, `scan-flush-chip`, `scan-capture` |
| equivalence | netlists equal to the RTL | final netlist equal to the synthesized one and to the RTL at both levels | sign-off `equiv`, `rtl` |
| resets | minimum length derived; each reset alone, in mid-traffic and in each cycle of a transfer | 13 ns functional, 35 ns in test mode (specification, Reset); release sweeps across the link-FIFO and ring-load handshakes pass | bench `domain_resets`, `reset` |
| pads | 55 pads, 56-lead QFN | 55 pads, bond plan checked (lead 15 unbonded) | `generated-docs` (`doc/padlist.rst`) |
| clock insertion and skew | registers at ports within 2% of the period or 300 ps of the mean (3% or 500 ps with macros); clock slew 150 ps at typical | core sign-off: skew 0.411 ns, port skew 0.222 ns, clock slew 61 ps; flat at slow: core_clk 1.964 to 2.394 ns, SRAM clocks 1.047 to 1.585 ns (early on purpose), lk0_clk 1.462 to 1.566 ns, lk1_clk 1.417 to 1.513 ns, host_clk 1.301 to 1.344 ns, ring_clk 1.584 to 1.712 ns | core sign-off, `make checks-clock-tree` |
| four-state reset check | no unknown control output after reset | 0 unknown outputs on the final netlists | `make xcheck-netlist` |

## State

Closed:
- RTL complete at full size, one module per file, frozen at commit 9e67a8e; NBINS 36 (30,044 logic cells in synthesis at the freeze).
- Both levels sign off in one `make signoff` from a clean checkout (Release 1.0), and their flat timing passes in every mode and corner (`runs/flat_timing.rst`).
- Review findings DR-01 to DR-11, R2-1 to R2-4, and the later rows closed in `doc/design_review.rst`, with the runs that show them.
- Hand-off views of both levels: `make handoff` (GDS, LEF, Liberty by corner, netlists with and without supplies, SPEF by corner, SDC by mode, manifest and check).
- CI: `.ci/run` runs `make ci`; a clean clone of 44586ce with an empty HOME closed with `10 passed, 0 failed` in 5 min 6 s (the later commit changes this README line only).

Open:
- Surviving mutants, inside the bars: chip 90 and 107, core 26, 30, 92 and 99. Core 92 and 99 are proved equivalent by the equivalence tool; chip 90, core 26 and core 30 are undecided in the whole core after 2,400 s, so `make mutant-proofs` fails; chip 107 needs a hit in the cycle after a close, which no run can place (`runs/verification.rst`; review rows R3-05 and R3-09).
- Uncovered branches `gl_merge.v:495` (lag timer at 65,535 cycles with a close pending, not reached) and `gl_merge.v:536` (close queue full, reached only in a scratch run, since the reference model has no bound on that queue); rows R3-07 and R3-08.
- The throughput figure is given to 0.01 Mhits/s; at three decimals the workload reads 24.998 Mhits/s by the slope and 24.997 by the span, against an offered 25.000, within the window's resolution of 0.0065 Mhits/s.
- The scatter-latency assertion runs in `make bench-scatter`, not in sign-off's own bench runs, since sign-off's design check bars names inside the design from the bench (tool: design check `bench/inside`); sign-off's bench reads the chip's own latency counters instead.
- The SPEF of each level is extracted at one nominal corner; sign-off scales its own corners.
- The chip's crossings of the scan entries and of `rst_n` are listed with their reasons and not verified by sign-off.
- SRAM clock advance: the flow aims at 0.6 ns ahead of each SRAM's channel registers within 0.1 ns; routed, the advance is 0.51 to 1.04 ns, since two banks' earlier branches are full at the fanout limit of 8. Timing is met at every SRAM pin (specification, Physical plan).
- The chip's deck writes 845 markers inside the core's outline (M2.a and M2.b slivers, M2.d to M5.d minimum area) to its marker files; sign-off does not count them, since the core is a black box at the chip and its own deck run found 0 markers. They were not judged further.

RTL freeze:
- Commit 9e67a8e. Later RTL changes need a reason from a report, a review or a failing test; none was made.
- Core outline fixed at the freeze (`CORE_SIDE`): core area 1660.32 x 1663.20 um inside a 1675.68 x 1678.32 um block.
- Die: 2480 x 2480 um, from `make chip-floorplan` on the core's abstract (`doc/chip.rst`).

## Building

You need the machine's tools: `signoff` (the project's sign-off command), the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD (pictures), KLayout (GDS), Verilator and Python 3. The kit is ihp-sg13g2 under `$PDK_ROOT`. Every result is rebuilt from the committed files under `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off (bench, coverage, mutants), four-state reset check, scatter-latency assertion on the RTL, core flow through placement, floorplan and scan targets, early sign-off at both levels, equivalence of the placed and synthesized core, scan flush; closes with `N passed, N failed` |
| `make core-place` | core synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make core-backend` | core clock trees, routing, fill, GDS and timing views |
| `make chip-gds` | chip synthesis, pad ring, power grid, routing, seal ring, fill and GDS |
| `make signoff` | whole sign-off of the core, then of the chip, then the project's own checks and generated documents (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | hand-off views of both levels into `build/handoff/`, with a manifest and a check |
| `make bench-scatter` | the bench with the scatter-latency assertion on the RTL and the four netlists |
| `make bench-sweeps` | NBINS and link-skew sweeps against the model (outside CI, about 10 min) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (outside CI) |
| `make core-equivalence`, `make core-equivalence-synth` | equivalence of the placed and synthesized core to the RTL |

`.ci/run` installs what the checks use and runs `make ci`.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: ports, clocks and modes, formats, slice rules, register ring, reset, test, physical plan |
| `doc/interface.rst` | what is seen at the ports and registers, and the outcome where requests meet |
| `doc/integration.rst` | placing the core in a chip, and the chip on a board: pins, supplies, timing views and budgets, reset and test use, package |
| `doc/integration_views.rst` | pin, supply and clock-insertion tables from the core's views (generated) |
| `doc/design_review.rst` | review findings, their fixes and the runs that show them |
| `doc/constraints.rst` | port budgets and every timing exception with its reason |
| `doc/flow.rst` | core flow stages and their settings; hand-off views |
| `doc/chip.rst` | chip floorplan and die size |
| `doc/padlist.rst` | pad list with bond order (generated) |
| `doc/bus_plan.rst` | cross-die buses: length, layers, stations, repeaters, slack (generated) |
| `runs/` | run table (`runs.csv`) and records: release, flat timing, verification, NBINS sweeps, hand-off check, core and chip runs |
| `tools/README.rst` | tool versions and which tool runs each step |
