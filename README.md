# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

## Targets and results

Figures come from the whole sign-off of the core at commit 85700c6 (`runs/signoff_core.txt`), the whole sign-off of the chip at commit 966de41 (`runs/signoff_chip.txt`), the own checks run on those two (`make checks`, `make scan-flush-final`, `make xcheck-netlist`) and the flow runs named beside them.

| target | requirement or limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.256 ns | setup slack +0.157 ns (func), +17.05 ns (shift, capture) | core sign-off |
| placed timing, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | func WNS +1.162 ns, TNS 0 ns; shift and capture WNS +17.804 ns, TNS 0 ns | `make core-timing` at commit 05efb4b (`runs/core_place_timing.txt`) |
| hold, slow and fast, every mode | 0 ns or more, 0.05 ns uncertainty | +0.053 ns worst (shift, fast); func +0.231 / +0.083 ns (slow / fast) | core sign-off |
| link, host and ring clocks | 100, 100 and 10 MHz | met in every mode and corner | core sign-off |
| throughput, both links back to back | 25 Mhits/s | 25.0 Mhits/s (`FIGURE sustained_mhits`) | bench `workload` |
| scatter latency, merge register to bank write | 4 cycles at most | 3 cycles, 0 violations, asserted at the end of all 12 runs on the RTL, the synthesized and the final netlists | bench; sign-off `gatesim` at both levels |
| cells | about 30,000 (ceiling 60,000) | 30,032 logic cells at NBINS 36 (32,285 with buffers) | core sign-off `size` |
| utilisation | 56% at the start | 55.9% at the floorplan, 58.2% routed | core floorplan, core sign-off |
| core outline | fixed at RTL freeze | 1675.68 x 1678.32 um block, core area 1660.32 x 1663.20 um | core floorplan |
| static IR drop | 2.0% in the core, 1.0% pads to core (3% a rail) | core 0.056% at 26.97 mW; chip 0.567% (6.8 mV) at 60.93 mW with pads | core and chip sign-off |
| supply current density | DC limits of the technology LEF | worst 9.5% of the limit (core Metal1 rails); pads, ring and straps under 4% | `make checks-em` |
| DRC, LVS, antennas, routing | clean | core: 0 DRC markers, LVS clean, 0 antennas, 0 router violations | core sign-off |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | core sign-off |
| mutants | 85% of 30, 70% of 20 in control | chip bench 96.7% (29 of 30), 90% (18 of 20); core 93.3% (28 of 30), 85% (17 of 20) | chip and core sign-off |
| scan | 8 chains, full scan | 8 chains of 880 to 881 flops, 18 lockup latches; flush passes on every chain | `make core-scan-flush` |
| equivalence | netlists equal to the RTL | placed and synthesized core proved equal | `make core-equivalence`, `core-equivalence-synth` |
| pads | 55 pads, 56-lead QFN | 55 pads, bond plan checked (lead 15 unbonded) | `make chip-padlist` |
| chip | GDS with pad ring, seal ring and fill signs off | SIGNOFF PASS, 30 checks: setup +1.292 ns, hold +0.214 ns, 0 DRC markers (main and extra rules, density), LVS clean; die 2480 x 2480 um (6.15 mm2) | chip sign-off |
| clock insertion and skew | registers at ports within 2% of the period or 300 ps of the mean (3% or 500 ps with macros); clock slew 150 ps at typical | core sign-off: core_clk skew 0.269 ns, port skew 0.148 ns, clock slew 53 ps; chip flat at slow: core_clk 2.538 to 2.809 ns (skew 0.271 ns, SRAM clocks 1.799 to 2.001 ns, early on purpose), lk0_clk 1.557 to 1.661 ns, lk1_clk 1.622 to 1.734 ns, host_clk 1.387 to 1.438 ns, ring_clk 2.097 to 2.179 ns, out_clk 6.283 ns at its port | core sign-off, `make checks-clock-tree` |
| flat timing across both levels | setup and hold met in every mode and corner | func slow setup -0.499 ns on 5 bounded non-functional paths; all other modes and corners met (hold +0.054 ns worst) | `make checks-flat-timing` |
| scan flush on the routed netlist | every chain shifts | 8 of 8 chains pass | `make scan-flush-final` |
| four-state reset check on the final netlists | no unknown control output after reset | 0 unknown outputs | `make xcheck-netlist` |

## State

Closed:
- RTL complete at full size, one module per file, frozen at commit 9e67a8e (30,044 logic cells at NBINS 36 in synthesis; outline below).
- The core `gunnlod_core` signs off: `signoff run signoff/gunnlod_core.toml` gives SIGNOFF PASS, 29 checks passed (`runs/signoff_core.txt`).
- Bench: 12 runs pass in sign-off's bench check on the RTL and both netlists; `make ci` from a clean clone at commit 2debd70, with an empty HOME, closed with `9 passed, 0 failed` (4 min 4 s at af11af0).
- Review findings DR-01 to DR-11 and R2-1 to R2-4 are closed (`doc/design_review.rst`).
- The chip `gunnlod` signs off: `signoff run signoff/gunnlod.toml` gives SIGNOFF PASS, 30 checks passed, with the core's PASS found by the levels check (`runs/signoff_chip.txt`). The GDS has the pad ring, the kit's seal ring and fill.
- Pad list with bond order: `doc/padlist.rst`, generated from the placed chip.

Open:
- Flat timing across the hierarchy misses by 0.499 ns in func at the slow corner (`signoff/pending`, `runs/chip.rst`): four scan chain entries and the reset assertion, paths bounded by exceptions that carry no functional data. Each level meets its own share. The design is therefore not signed off as a whole until the core's bounds take the chip's pad delay and both levels are run again.
- Three mutants survive at the chip and five at the core, inside the bars; three branches stay uncovered (99.2%). Each is listed with the case that would reach it in `runs/verification.rst`.
- The chip's crossings of the scan entries and of rst_n are listed with their reasons and not verified by sign-off.

RTL freeze:
- Commit 9e67a8e. Later RTL changes need a reason from a report, a review or a failing test.
- Cells: 30,044 logic cells and 2,251 buffers in synthesis at NBINS 36 (`make core-synth`, `build/core/synth/units.rpt`).
- Core outline at 56% utilisation: core area 1660.32 x 1663.20 um inside a 1675.68 x 1678.32 um block (2.81 mm2), from `make core-floorplan`.
- Die: 2480 x 2480 um (6.15 mm2), from `make chip-floorplan` on the routed core's abstract (`doc/chip.rst`).

## Cells by unit

Synthesis at NBINS 36, slow corner, commit 9e67a8e (`make core-synth`): logic cells without buffers, buffers, and area with the SRAMs.

| unit | logic cells | buffers | area (um2) |
|---|---|---|---|
| `(top)` | 140 | 101 | 1,611 |
| `u_banks` | 1,459 | 258 | 619,846 |
| `u_clkrst` | 19 | 0 | 670 |
| `u_coinc` | 5,826 | 443 | 93,375 |
| `u_framer` | 1,421 | 91 | 27,846 |
| `u_hist` | 8,156 | 351 | 136,528 |
| `u_lrx0` | 1,862 | 176 | 38,930 |
| `u_lrx1` | 1,857 | 173 | 38,948 |
| `u_merge` | 1,957 | 79 | 35,319 |
| `u_ring` | 585 | 34 | 20,738 |
| `u_sbuf` | 1,674 | 205 | 335,341 |
| `u_sort` | 5,088 | 340 | 91,196 |
| `total` | 30,044 | 2,251 | 1,440,347 |

## Building

You need the machine's tools: `signoff` (the project's sign-off command), the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, OpenROAD (pictures), KLayout (GDS), Verilator and Python 3. The kit is ihp-sg13g2 under `$PDK_ROOT`. Every result is rebuilt from the committed files under `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: function sign-off (bench, coverage, mutants), four-state reset check, core flow through placement, floorplan and scan targets, early sign-off at both levels, equivalence of the placed and synthesized core, scan flush; closes with `N passed, N failed` |
| `make core-place` | core synthesis, floorplan, power grid, scan swap, placement and scan stitch |
| `make core-backend` | core clock trees, routing, fill, GDS and hand-off views (LEF, Liberty per corner) |
| `make chip-gds` | chip synthesis, pad ring, power grid, routing, seal ring, fill and GDS |
| `make signoff` | whole sign-off of the core, then of the chip, then the project's own checks on the final netlists |

`.ci/run` installs what the checks use and runs `make ci`.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: ports, clocks and modes, formats, slice rules, register ring, reset, test |
| `doc/interface.rst` | what is seen at the ports and registers, and the outcome where requests meet |
| `doc/design_review.rst` | review findings, their fixes and the runs that show them |
| `doc/constraints.rst` | port budgets and every timing exception with its reason |
| `doc/flow.rst` | core flow stages and their settings |
| `doc/chip.rst` | chip floorplan, die size and integration notes |
| `doc/padlist.rst` | pad list with bond order (generated) |
| `doc/bus_plan.rst` | cross-die buses: length, layers, stations, repeaters, slack (generated) |
| `runs/` | run table and records |
| `tools/README.rst` | tool versions and which tool runs each step |
