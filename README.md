# Gunnlod-EVB

Gunnlod-EVB is a time-slice event builder for a silicon drift detector array, built in IHP SG13G2. It takes 48-bit hits from two 6-bit source-synchronous links at 100 MHz, sorts them into time slices with a counting sort over eight 256x48 bank SRAMs and two 512x64 slice buffers, vetoes hits near guard channels, tags coincidence groups, and sends time-ordered slices over a 12-bit output link to a host FPGA. The core runs at 117.5 MHz, and a daisy-chained register ring at 10 MHz configures it. The chip is a 55-pad ring around one hardened core, `gunnlod_core`.

<img src="doc/images/chip_final.png" width="320" alt="Routed chip: pad ring around the hardened core">

## Release 1.2

Release 1.2 is release 1.1 with configuration bit 55, `pileup_veto`, added as a metal-only ECO on release 1.1's routed core (commit 6fbf4cd; plan in `eco/README.rst`). With the bit at 1 a non-guard hit with its pile-up flag is vetoed as it leaves the veto window: it sends no record and counts once in `vetoed_cnt` (specification, Control ring and Scanner). Release 1.1's RTL (9e67a8e), flow scripts and sign-off configurations are unchanged; the RTL change and the bench's additions are patches in `eco/patches/`, applied to a copy under `build/eco/src`.

- Run: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 6fbf4cd with an empty build folder, 18:42 to 21:38 UTC, 10,584 s (2 h 56 min), exit 0, `signoff: every step passed` (`runs/release_1.2.rst`). The commits after 6fbf4cd add records, documents and review rows only. It builds and signs off release 1.1, then the ECO at both levels.
- Rebuild release 1.1 alone: `git checkout 00bb808 && make signoff`.

| step | verdict |
|---|---|
| release 1.1 core and chip sign-off | SIGNOFF PASS, 29 and 30 checks (setup +1.572 / +2.149 ns, hold +0.064 / +0.325 ns, as release 1.1) |
| release 1.1 own checks, scan, bench, density variant | as release 1.1; `checks-fill-timing` PASS; `bench-rate-envelope` 25.000 Mhits/s |
| ECO equivalence: ECO core against the patched RTL; ECO core with `pileup_veto` held at 0 against release 1.1's routed core | EQUIVALENT (exit 0), both |
| bench on the patched RTL, the ECO core netlist and the chip netlist around it, scatter and shadow assertions | BENCH RUNS PASS at each; the `pileup` run fails on release 1.1's routed core as it must (`vetoed_cnt is 38, expected 49`) |
| ECO core sign-off (`signoff/gunnlod_core_eco.toml`) | SIGNOFF OPEN, 29 passed; open: goals (`nets_rerouted` 40 against the plan's 29, pending row) |
| ECO chip sign-off (`signoff/gunnlod_eco.toml`) | SIGNOFF OPEN, 29 passed; open: frozen (tool: start equal to the final layout), levels (the core's run is OPEN) |
| base layers of both GDS against release 1.1 (`make eco-base-layers`) | PASS: every base layer identical at core and chip |
| flat timing, clock tree, EM, bus plan, output skew, fill timing on the ECO | PASS; every SRAM clock inside 0.6 +/- 0.1 ns (0.553 to 0.667 ns) |
| floorplan and scan targets, scan flush at core and chip, capture, four-state reset check | 42 passed; 8 of 8 chains; PASS |
| density variant of the ECO core | SIGNOFF OPEN: AFil.g 32.69%, TM1.c 11.01%, TM2.c 0.00%, each a pending row; every other rule clean |
| flat chip DRC, release 1.1 and ECO (`gunnlod-flat`) | SIGNOFF PARTIAL at both chips: drc open on `metal1_pin_Offgrid` alone (8,192 markers, all in the kit's SRAM layouts, pending row); the core checked inside the chip (3,872 s and 3,877 s) |
| hand-off | `make handoff CHIP_VIEWS=build/chip/core` (keeps the signed-off chip): the ECO's set `handoff-check: PASS, 23 views of 2 levels`; release 1.1's set written (23 views) and its check FAILS on the chip's 4 "built on another" items, since the chip is routed on the chip's estimate of the core (R7-10); its chip GDS (8ae06537...) signed off again, `SIGNOFF PASS gunnlod: 31 passed` |

Spares used (ECO stage, `build/eco/core/reports/eco_changes.txt`; table `doc/integration_spares_eco.rst`):

| spare | type | place (um) | net it drives |
|---|---|---|---|
| `spare_ring_0_sdfrbpq_1_0` | shadow bit, `sg13g2_sdfrbpq_1` on `ring_clk` | (506.88, 672.84) | `eco_shadow_pileup` |
| `spare_ring_0_mux2_1_0` | shadow hold mux, `sg13g2_mux2_1` | (504.48, 665.28) | `eco_shadow_pileup_d` |
| `spare_coinc_3_sdfrbpq_1_1` | configuration bit, `sg13g2_sdfrbpq_1` on `core_clk` | (1398.72, 151.20) | `eco_pileup_veto` |
| `spare_coinc_3_mux2_1_0` | configuration hold mux, `sg13g2_mux2_1` | (1395.36, 147.42) | `eco_pileup_veto_d` |
| `spare_coinc_3_and2_1_0` | `pileup_veto & window_hit[7][0]`, `sg13g2_and2_1` | (1389.12, 147.42) | `eco_pileup_hit` |
| `spare_coinc_3_or2_1_0` | leaving veto, `sg13g2_or2_1` | (1389.60, 151.20) | `eco_leaving_veto` |
| `spare_coinc_3_nor2_1_1` | inverted leaving veto, `sg13g2_nor2_1` | (1387.68, 151.20) | `eco_leaving_veto_n` |
| `spare_ring_0_buf_2_0` | repeater, `sg13g2_buf_2` | (501.60, 665.28) | `eco_load_event_far` (1,438 um branch of `load_event`) |
| `spare_coinc_1_buf_2_0` | repeater, `sg13g2_buf_2` | (427.68, 752.22) | `eco_shadow_pileup_far` (1,414 um branch) |

- Nets rerouted: the 29 touched nets (9 new, 8 tie nets, `load_accept`, `load_event`, `shift_register[55]`, `window_hit[7][0]`, `window_veto[7]` and its inverter's output, 2 reset nets, 2 scan-enable nets, 2 chain links), and 11 nets the router changed on its own: 8 clock nets that it routes anew on any reload (`make eco-reroute-noedit` changes the same 8 with no edit) and 3 neighbours moved (`u_sbuf/_0814_`, `u_sort/_00661_`, `u_sort/_01032_`); 40 in all (`make eco-net-changes`).
- Cells added, removed, moved, resized: 0 (core `[frozen]`: ports, pins, pin order, outline, placement, base layers, clock tree kept).

| figure | release 1.1 | release 1.2 (ECO) |
|---|---|---|
| core setup, hold (sign-off) | +1.572, +0.064 ns | +1.573, +0.064 ns |
| chip setup, hold (sign-off) | +2.149, +0.325 ns | +2.149, +0.326 ns |
| flat timing, func slow setup; fast hold | +1.572 ns; +0.063 ns | +1.572 ns; +0.063 ns |
| new paths (ECO stage, router's extraction): setup, hold, recovery, removal | - | +2.285, +0.155, +3.953, +1.448 ns; shadow-to-configuration crossing +6.681 ns within its 8.51 ns bound |
| core power; chip power | 27.922 mW; 61.820 mW | 27.923 mW; 61.808 mW |
| core IR drop; chip IR drop | 0.0695%; 0.587% | 0.0695%; 0.587% |
| core metal fill, Metal1 to Metal5, share of the block | 16.37, 22.61, 21.23, 31.56, 42.92% | 15.56, 21.73, 20.46, 29.90, 41.55% |
| core density (density variant), Metal1 to Metal5, TopMetal1 | 43.82, 38.56, 39.88, 49.91, 50.14%, 10.98% | 43.01, 37.68, 39.12, 48.27, 48.78%, 11.01% |
| scan chains | 880 to 881 flops, 78 spare flops apart | chains 0 and 3 at 882, 76 spare flops apart |
| SRAM clock advance, slow, over the mean | 0.552 to 0.667 ns | 0.553 to 0.667 ns |
| fill in timing (`checks-fill-timing`): capacitance, setup, hold | +6.63%, +0.0069 ns, +0.0090 ns | +6.04%, +0.0052 ns, +0.0085 ns |

Open in release 1.2:
- `nets_rerouted` 40 against the plan's 29 (pending row): the router reroutes 8 clock nets on reload and moves 3 neighbours; no cell or connection of those 11 changes.
- The chip's `[frozen]` cannot run (tool: sign-off refuses a start equal to the final layout; the chip database is release 1.1's byte for byte, checked by `cmp`, and `make eco-base-layers` stands in); the chip's levels check is open while the core's ECO run is OPEN.
- TopMetal1 fill is not drawn (R7-08); the ECO core's TM1.c stays at 11.01%.
- `make signoff` builds the chip on the chip's own estimate of the core's views, since `CHIP_VIEWS` is fixed by the first parse of a clean build and exported to every step, while a later `make` in the same build takes the core's hand-off views and routes the chip again (R7-10). Both releases' signed-off chip is the estimate-built one (final.def sha256 255498ff...); release 1.1's hand-off of 14:29 UTC carried a chip routed again on the hand-off views (9f097a07...).

## Release 1.1

Release 1.1 is the design at commit 00bb808: the same RTL (frozen at 9e67a8e, NBINS 36) with a new layout. `make signoff SIGNOFF_FLAGS=--record`, run once from a clean checkout of it with an empty build folder, ended with `signoff: every step passed` after 3,213 s (53 min 33 s) on 15 cores (`runs/release_1.1.rst`). `make handoff` on the same build gave `handoff-check: PASS, 23 views of 2 levels`, its manifest recorded there. The commits after 00bb808 add the run's records, the regenerated documents and this README; none changes RTL, constraints, flow or sign-off configuration, except that the reason text of the three density rows in `signoff/pending` now gives the release's figures.

| step | verdict |
|---|---|
| core sign-off (`signoff run signoff/gunnlod_core.toml`) | SIGNOFF PASS, 29 checks |
| chip sign-off (`signoff run signoff/gunnlod.toml`) | SIGNOFF PASS, 30 checks, the core's PASS found by the levels check |
| IR-drop feed points against the pad ring (`make checks-feed-points`) | PASS, 8 VDD and 8 VSS |
| flat timing of both levels (`make checks-flat-timing`) | PASS in func, shift and capture at slow and fast |
| clock insertion, skew, SRAM clock advance, delay cells (`make checks-clock-tree`) | written; every SRAM inside 0.6 +/- 0.1 ns |
| supply current density (`make checks-em`) | PASS at both levels |
| bus plan, output skew (`make checks-bus-plan`, `checks-output-skew`) | written |
| floorplan and scan targets (`make core-check-floorplan`) | 42 passed, 0 failed |
| scan flush, core netlist and chip netlist through the pads | 8 of 8 chains at each |
| scan capture (`make scan-capture`) | 8 of 8 chains |
| four-state reset check on the final netlists (`make xcheck-netlist`) | PASS |
| scatter-latency assertion (`make bench-scatter`) | PASS on the RTL and four netlists |
| generated documents | pad list, pictures, integration tables, spare table |
| density rules on the core alone (`make signoff-core-density`) | SIGNOFF PARTIAL: AFil.g, TM1.c, TM2.c open, each a row of `signoff/pending`; the chip's density run passes |

Changes since release 1.0, release run against release run:

| figure | release 1.0 (54f5264) | release 1.1 (00bb808) |
|---|---|---|
| chip DRC markers inside the core's outline (marker files, not counted by sign-off) | 845 (M2.a 4, M2.b 11, M2.d 638, M3.d 139, M4.d 16, M5.d 37) | 0 |
| metal fill over the core | the chip's, unchecked at either level | the core's own, Metal1 to Metal5: shapes and spacing (M1Fil to M5Fil .a1, .b, .d) in the core's sign-off DRC, which checks no density; density rules in `make signoff-core-density` and in the chip's DRC over the die |
| SRAM clock advance, routed, slow | 0.513 to 1.038 ns, 9 of 10 outside 0.6 +/- 0.1 ns | 0.552 to 0.667 ns, all inside |
| delay cells | 801, 12,445 um2, 0.093 mW (0.34%) | 738, 11,716 um2, 0.074 mW (0.26%) |
| core clock skew, port skew (core sign-off) | 0.411 ns, 0.222 ns | 0.216 ns, 0.132 ns |
| bus A, B, C: length, repeaters on the worst paths | 7,275 um, 432; 3,334 um, 85; 4,602 um, 698 | 6,855 um, 554; 4,293 um, 116; 3,028 um, 705 |
| framer to pads hop: length, repeaters, delay cells | 1,337 um, 20, 51 | 163 um, 13, 52 |
| data to `out_clk` skew at the pads, slow; pin spread | +1.646 to +4.232 ns; 0.749 ns | +1.772 to +3.631 ns; 0.363 ns |
| same, fast | +0.460 to +1.687 ns; 0.183 ns | +0.478 to +1.544 ns; 0.153 ns |
| spare cells | none | 546 in 39 clusters, 195 ties, 10,685 um2 |
| utilisation, routed | 58.3% | 59.0% |
| core power; chip power | 26.94 mW; 60.82 mW | 27.92 mW; 61.82 mW |
| core setup, hold; chip setup, hold | +1.648, +0.074 ns; +1.461, +0.454 ns | +1.572, +0.064 ns; +2.149, +0.325 ns |
| throughput figure | 25.00 Mhits/s at an offered 25.000 | 25.746 Mhits/s at an offered 25.749, 0 hits lost |

- Core power rises 0.98 mW: spare cells and ties 0.37 mW (78 spare flip-flops on the clock trees), SRAM clock cells 0.22 mW (16 against 10), the rest the new placement's trees and repair (`runs/release_1.1.rst`).
- Bus B is longer, since the sort stands south-west of the spine's foot (`runs/core_place_guides.rst`); bus A's repeaters include the station-to-bank fan-out.
- The 845 markers of release 1.0 came from sign-off's flattened copy of the chip, which held the core's shapes in part; the delivered GDS was legal there (`runs/chip_core_markers.rst`). One example a class: M2.a (823.300, 1160.605) um, a 0.005 um step not drawn in the GDS; M2.b (463.300, 824.560) um, the same; M2.d (1850.30, 1881.645) um, a 0.1449 um2 polygon copied as 0.104 um2; M3.d (1646.735, 1881.08) um, a 4.849 um2 wire copied as its 0.058 um2 via pad; M4.d (1368.86, 1571.685) um, as M2.d; M5.d (1646.735, 1916.78) um, as M3.d.
- The 845-to-0 comparison is of two black-box runs: in both releases the chip's sign-off took the core as a passed black box, and its checked copy held the core's shapes in part (in release 1.1, none of the core's vias, devices or fill). The chip's DRC with the core checked flat inside it is `make signoff-chip-flat` (variant `gunnlod-flat`, `signoff/gunnlod_flat.toml`); on release 1.1's released chip GDS it writes 8,192 metal1_pin_Offgrid markers inside the core's outline, all in the kit's SRAM layouts (a row of `signoff/pending`), and no other marker there (`runs/chip_flat_drc.rst`).

## Release 1.0

Release 1.0 is the design at commit 54f5264 (records 2286e75 to 0d6c265; a0bd217 also rewrote the specification, flow, integration, constraints and chip documents with its figures). Its run ended with `signoff: every step passed` after 51 min (`runs/release_1.0.rst`).

- Rebuild release 1.0: `git checkout 54f5264 && make signoff` in a clean clone with an empty `build/`; about 50 min on 15 cores.

## Targets and results

Every figure below comes from the release 1.1 run at commit 00bb808 (`runs/release_1.1.rst`, `runs/signoff_core.txt`, `runs/signoff_chip.txt`), unless the row names another run; the release 1.2 run at 6fbf4cd repeats each of release 1.1's figures, and release 1.2's own are in its section above (`runs/release_1.2.rst`).

| target | requirement or limit | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.256 ns | setup slack +1.572 ns (func) | core sign-off |
| placed timing, slow corner, ideal clocks | within 5% of the period (-0.43 ns) | func WNS +1.161 ns, TNS 0 ns | `make core-timing` at release 1.0 (`runs/core_place_timing.txt`); not rerun on the guided placement |
| hold, slow and fast, every mode | 0 ns or more, 0.05 ns uncertainty | core +0.064 ns worst (fast); chip +0.325 ns | core and chip sign-off |
| link, host and ring clocks | 100, 100 and 10 MHz | met in every mode and corner | core sign-off |
| timing across both levels | setup and hold met in every mode and corner | flat: setup +1.572 ns (func, slow), hold +0.063 ns (fast); every mode passes | `make checks-flat-timing` |
| throughput, both links back to back | 25 Mhits/s sustained, measured at the output pins | 25.746 Mhits/s delivered at an offered 25.749 Mhits/s (link clocks 3% fast, 9.709 ns; slices of 10 hits), 0 hits lost. At the envelope, slices of 3 hits with the output link at its capacity (4 records in 120 ns) and link clocks at 10.0 ns: 25.000 Mhits/s at an offered 25.000, events counted at the output pins, 0 of 1,800 lost; no margin there (3% fast: 24.809 Mhits/s, 52 lost busy) | bench `rate`, RTL and four netlists, and both sign-off runs; `make bench-rate-envelope` at 4f1be98, RTL (`runs/rate_envelope.rst`) |
| throughput against NBINS | independent of NBINS 16 to 48 within the specification's envelope | 650 of 650 skew and short-slice runs equal to the model | `make bench-sweeps` at dd0a7e6 (`runs/nbins_sweep.rst`) |
| scatter latency, merge register to bank write | 4 cycles at most, as a testbench assertion | every write at 3 cycles, at the bank SRAM pins, in all runs on the RTL and four netlists | `make bench-scatter` |
| cells | about 30,000 (ceiling 60,000) | 30,052 logic cells at NBINS 36 (32,159 with the mapper's buffers) | core sign-off `size` |
| utilisation | 56% at the start | 55.8% at the floorplan, 57.5% placed, 59.0% routed | core floorplan, floorplan check, core sign-off |
| outline | fixed at RTL freeze; locked goals 2,812,400 um2 (core), 6,150,400 um2 (chip) | block 1675.68 x 1678.32 um (2,812,327 um2); die 2480 x 2480 um (6,150,400 um2) | sign-off goals at both levels |
| static IR drop | 2.0% in the core, 1.0% pads to core (3% a rail) | core 0.070% (0.83 mV) at 27.92 mW; chip 0.587% (7.04 mV) at 61.82 mW with the pads | core and chip sign-off |
| supply current density | DC limits of the technology LEF | worst 10.2% of the limit (core Metal1 rails); chip 4.8% | `make checks-em` |
| DRC, LVS, antennas, routing | clean, no waiver | 0 DRC markers counted at both levels (main, extra and density rules at the chip; 0 markers inside the core's outline in the chip's marker files), LVS clean, 0 antenna violations | core and chip sign-off |
| density of the core alone | the kit's density rules | AFil.g 32.69% (35), TM1.c 10.98% (25), TM2.c 0.00% (25) below their minimum; every other layer inside its limits | `make signoff-core-density`, pending rows |
| coverage | 90% lines and branches | 100% lines at both levels; branches 100% with the extra bench, 99.5% (378 of 380) by the twelve release runs alone | core and chip sign-off |
| mutants | 85% of 30, 70% of 20 in control | chip 100% (30 of 30), control 95% (19 of 20) with the extra bench, 90% by the release runs alone; core 93.3% (28 of 30), control 90% (18 of 20) | chip and core sign-off |
| scan | 8 chains through the link and output data pads, full scan | 8 chains of 880 to 881 flops, 17 lockup latches, 78 tied spare flops apart; flush passes on the core's and the chip's final netlists; one capture pattern passes | `make scan-flush-final`, `scan-flush-chip`, `scan-capture` |
| equivalence | netlists equal to the RTL | final netlist equal to the synthesized one and to the RTL at both levels | sign-off `equiv`, `rtl` |
| resets | minimum length derived; each reset alone, in mid-traffic and in each cycle of a transfer | 13 ns functional, 35 ns in test mode (specification, Reset) | bench `domain_resets`, `reset` |
| pads | 55 pads, 56-lead QFN | 55 pads, bond plan checked (lead 15 unbonded) | `generated-docs` (`doc/padlist.rst`) |
| clock insertion and skew | registers at ports within 2% of the period or 300 ps of the mean (3% or 500 ps with macros); clock slew 150 ps at typical | core sign-off: skew 0.216 ns, port skew 0.132 ns, clock slew 54 ps; flat at slow: core_clk 1.955 to 2.182 ns, SRAM clocks 1.430 to 1.533 ns (0.552 to 0.667 ns ahead of their channels), lk0_clk 1.428 to 1.526 ns, lk1_clk 1.356 to 1.466 ns, host_clk 1.005 to 1.055 ns, ring_clk 1.799 to 1.917 ns | core sign-off, `make checks-clock-tree` |
| four-state reset check | no unknown control output after reset | 0 unknown outputs on the final netlists | `make xcheck-netlist` |

## State

Closed:
- Release 1.2: configuration bit 55, `pileup_veto`, by a metal-only ECO on 9 spare cells of release 1.1's routed core; the ECO core is equal to the patched RTL and, with the bit held at 0, to release 1.1's core; every base layer of both GDS equals release 1.1's; the bench's `pileup` run passes on the patched RTL and the ECO's netlists and fails on release 1.1's (`runs/release_1.2.rst`).
- RTL complete at full size, one module per file, frozen at commit 9e67a8e; NBINS 36.
- Both levels sign off in one `make signoff` from a clean checkout (Release 1.1), and their flat timing passes in every mode and corner.
- The core carries its own Metal1 to Metal5 fill. The core's sign-off DRC (`make signoff-core`: main and extra rules) checks the fill's sizes and spacing (the extra deck's AFil, GFil, M1Fil to M5Fil, TM1Fil and TM2Fil rules but their density ones) and notes "density was not checked"; `make signoff-core-density` runs the kit's density rules on the block (AFil.g to TM2.d, three open); the chip's sign-off DRC runs main, extra and density rules over the die. The chip's fill keeps 0.6 um off the core's outline (`flow/chip/fill.py` stops otherwise), and the chip's GDS merge stops on a cell-name clash (`flow/chip/gds.py`); both stops were seen to fail on a bad input in the runs that review rows R5-01 and R5-02 give (`doc/design_review.rst`: 3,156 Metal1 squares within 0.6 um; a `VIA_Via2_YX` 0.1 um longer), whose logs are not kept; no file under `runs/` records them.
- Output group at the east pins, unit guides along the plan's data flow, `rst_n` split at its pin (`runs/core_place_guides.rst`).
- SRAM clock branch per channel; the route stage stops when a routed advance leaves 0.6 +/- 0.1 ns, seen failing on the 65f715f placement (`runs/core_sram_clocks.rst`).
- Spare cells: 546 in 39 clusters, their types and places in `doc/integration_spares.rst`.
- IR-drop feed points held to the pad ring by `make checks-feed-points`.
- Throughput: 25.746 Mhits/s delivered at an offered 25.749 Mhits/s on link clocks 3% fast in slices of 10 hits; 25.000 Mhits/s at an offered 25.000 in slices of 3 hits, where the output link is full and no margin stands (`runs/rate_envelope.rst`).
- Chip 107 killed (`close_phase`); `gl_merge.v:495` and `gl_merge.v:536` reached (`lag_hold`, `close_hold`) against the reference model with the close queue's bound.
- Review findings and their rows in `doc/design_review.rst`, with the runs that show them.
- Hand-off views of both levels: `make handoff` (manifest in `runs/release_1.1.rst`).
- CI: `.ci/run` runs `make ci`; a clean clone of 7ec244b with an empty HOME closed with `14 passed, 0 failed` in 331 s, release 1.2's function checks among them (the later commits change records and documents only).

Open:
- Release 1.2's sign-off is OPEN at both levels: the core's `nets_rerouted` is 40 against the plan's 29 (the router reroutes 8 clock nets on any reload and moves 3 neighbours); the chip's `[frozen]` cannot run on a database equal to its start (tool:), and its levels check follows the core's OPEN. Each is a row of `signoff/pending`.
- The chip of both releases is routed on the chip's own estimate of the core's views, and a later `make` in the same build routes it again on the hand-off views (R7-10); release 1.2's hand-off keeps the signed-off chip (`CHIP_VIEWS=build/chip/core`), and its check reports the chip as built on other core views.
- TopMetal1 fill of the core is not drawn (R7-08): TM1.c 11.01% on the ECO core.
- Density of the core alone: AFil.g (Activ 32.69% against 35%), TM1.c (TopMetal1 10.98% against 25%) and TM2.c (TopMetal2 0.00% against 25%) fail in `make signoff-core-density`, each a pending row with its cause; these rules are written for a whole die, and the chip's density run passes them with the core's fill counted.
- Sign-off's extraction does not read metal fill (tool: on release 1.1's core its SPEF is equal with and without the 307,387 fill shapes, 344.9047 pF raw at every corner). The chip is timed on a core view that includes the fill (the router's extraction of `final.odb`), while the core's sign-off leaves it out. `make checks-fill-timing` stands in: on release 1.1 the fill adds 6.63% of net capacitance (357.1491 to 380.8280 pF) and moves the worst setup by +0.0069 ns and the worst hold by +0.0090 ns; the worst slack of each other group moves by recovery -0.1115 ns, `ring_clk` -0.1244 ns, `host_clk` -0.0836 ns, `path delay` -0.0615 ns, `out_clk` -0.0162 ns (setup, slow) and removal +0.0048 ns (fast), with the 5% derate (`runs/fill_timing.rst`). Flat timing reads sign-off's SPEF and leaves the fill out too.
- `make mutant-proofs` fails (exit 2): core 92 and 99 are proved equivalent; chip 90, core 26 and core 30 are argued, not shown: their proofs stay undecided in the core and in their unit chains. With free inputs each differs at its unit's outputs: chip 90 by a flush token's flags, which reach only a bubble of the scanner's window; core 30 by a descriptor of 0 or over 512 hits, which the merge never closes; core 26 when `scan_en` is free, and `scan_en` is 1 throughout shift, so its reading holds only with `scan_en` at 0 from reset on. Tried again on 2026-12-24: the chains with a 7,200 s budget (undecided at 5,758 and 5,265 s), core 26 by SymbiYosys's PDR (time-out at 5,400 s) and ABC's dprove (undecided at 2,440 s); each is undecided, and no trace was found (`runs/verification.rst`).
- `close_phase`, `lag_hold` and `close_hold` run as an extra bench, which sign-off counts outside a release only: by the twelve release runs alone the core's branches read 99.5% (R5-35).
- Core clock skew 0.216 ns against the tree builder's bound of 0.15 ns: ungated bank registers come earliest and the gated slice-buffer capture registers latest (`runs/core_sram_clocks.rst`, Core skew).
- Placement leaves 2 gcell edges one track over the adjusted capacity, in channel B at B5's pin edge (R5-62); the routed flow's global route leaves 2 edges over and detailed routing 0 violations.
- Spare reach over 400 um for 3 of 39 clusters (`u_banks` 508, `u_clkrst` 1,633, `u_ring` 432 um).
- The SPEF of each level is extracted at one nominal corner; sign-off scales its own corners.
- The chip's crossings of the scan entries and of `rst_n` are listed with their reasons and not verified by sign-off.
- The scatter-latency assertion runs in `make bench-scatter`, not in sign-off's own bench runs (tool: design check `bench/inside` bars names inside the design from the bench; tried again on 2026-12-24: 36 places refused, and an `[[extra_bench]]` runs in coverage and mutants only, not at a release; pending row `bench_scatter:assertion`, `runs/verification.rst`).
- Placed timing at release 1.1's placement is not recorded in `runs/core_place_timing.txt`, which holds release 1.0's.
- Next base-layer release (`runs/base_layer_items.rst`, review rows BL-01 to BL-03): decap cells in the core's fill (no run behind "decap cells break rule M1.b" is recorded; the kit's deck on small blocks of decap cells finds no M1.b marker); the ring and station guides drift out of their boxes after incremental placement (station median (808, 1183) um, 44 of 49 registers outside; ring (519, 663) um, 577 of 586 cells outside); Activ fill in the SRAM halos and block margin for AFil.g (32.69% against 35%: 64,965 um2 more Activ, 168,502 um2 of halos and margin).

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
| `make signoff` | release 1.1: sign-off of the core, then of the chip, the project's own checks and generated documents; then release 1.2: the ECO's equivalence and bench runs, sign-off of both ECO levels, base-layer compare and own checks; the flat chip DRC of both chips beside them (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | hand-off views of both levels into `build/handoff/` and of the ECO into `build/handoff_eco/`, each with a manifest and a check |
| `make bench-scatter` | the bench with the scatter-latency assertion on the RTL and the four netlists |
| `make bench-rate-envelope` | the rate at the envelope, slices of 3 hits at 25.0 Mhits/s, counted at the output pins (outside CI) |
| `make bench-sweeps` | NBINS and link-skew sweeps against the model (outside CI, about 10 min) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (outside CI) |
| `make mutant-proofs-sby` | the same for a mutant of `gl_merge` by a second engine, SymbiYosys's PDR (outside CI) |
| `make core-equivalence`, `make core-equivalence-synth` | equivalence of the placed and synthesized core to the RTL |
| `make eco-core` | release 1.2's ECO stage on release 1.1's routed core (`flow/eco/eco.tcl`), into `build/eco/core` |
| `make eco-src`, `make eco-bench` | the patched sources in `build/eco/src`, and the bench on them (`ECO_BENCH_LEVEL`) |
| `make eco-equivalence`, `make eco-equivalence-release` | the ECO core against the patched RTL, and with `pileup_veto` held at 0 against release 1.1's |
| `make eco-stage-faults`, `make eco-reroute-noedit` | the ECO stage's stops on bad inputs; release 1.1's core routed again with no edit |
| `make handoff-eco` | hand-off views of the ECO into `build/handoff_eco/` (also part of `make handoff`) |

`.ci/run` installs what the checks use and runs `make ci`, which also builds the patched sources and runs release 1.2's function checks (`--only lock,design,bench` of both ECO configurations, and the bench on the patched RTL).

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | specification: ports, clocks and modes, formats, slice rules, register ring, reset, test, physical plan |
| `doc/interface.rst` | what is seen at the ports and registers, and the outcome where requests meet |
| `doc/integration.rst` | placing the core in a chip, and the chip on a board: pins, supplies, timing views and budgets, reset and test use, package |
| `doc/integration_views.rst` | pin, supply and clock-insertion tables from the core's views (generated) |
| `doc/design_review.rst` | review findings, their fixes and the runs that show them |
| `eco/README.rst` | release 1.2's ECO: function, plan, patches and make rules |
| `doc/integration_spares_eco.rst` | spare cells of the ECO'd core, the used ones marked (generated) |
| `doc/constraints.rst` | port budgets and every timing exception with its reason |
| `doc/flow.rst` | core flow stages and their settings; hand-off views |
| `doc/chip.rst` | chip floorplan and die size |
| `doc/padlist.rst` | pad list with bond order (generated) |
| `doc/bus_plan.rst` | cross-die buses: length, layers, stations, repeaters, slack (generated) |
| `runs/` | run table (`runs.csv`) and records: release, flat timing, verification, NBINS sweeps, hand-off check, core and chip runs |
| `tools/README.rst` | tool versions and which tool runs each step |
