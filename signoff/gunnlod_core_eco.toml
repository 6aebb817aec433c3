# ECO core sign-off configuration

include = "signoff/gunnlod_core.limits.toml"
name = "gunnlod_core-$variant"
design = "designs/gunnlod_core_eco.json"

# Name the ECO and release builds
[vars]
variant = "eco"
core = "build/eco/core"
release = "build/core"
io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

# Patched RTL's synthesis as reference
[files]
synth = "build/eco/synth/gunnlod_core.v"
def = "$core/final.def"
gds = "$core/final.gds"

# Pad views by corner for the bench
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$io/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$io/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$io/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/gunnlod_core.sdc", "constraints/gunnlod_core_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnlod_core.sdc", "constraints/gunnlod_core_eco.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gunnlod_core.sdc", "constraints/gunnlod_core_eco.sdc"]

# SRAMs: 8 banks, 2 slice buffers
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets with the pads' skew
[[timing.port]]
name = ["lk0_d*", "lk0_frame", "lk1_d*", "lk1_frame"]
modes = ["func"]
input_ns = [0.98, 5.21]
against = "pin"

[[timing.port]]
name = ["ring_in", "ring_load"]
modes = ["func"]
input_ns = [-0.02, 45.71]
against = "pin"

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [1.23, 48.99]
against = "pin"

[[timing.port]]
name = ["out_d*", "out_frame"]
modes = ["func"]
output_ns = [-0.59, 4.41]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [-0.02, 10.71]
output_ns = [1.23, 13.99]
against = "pin"

# Pad drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_2"
load_ff = 80.0

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lrx*/u_fifo/write_gray*", "u_lrx*/u_fifo/read_gray*",
        "u_framer/u_records/write_gray*", "u_framer/u_records/read_gray*"]
reason = "FIFO Gray pointers, one bit changing a step, each read through a gl_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_lrx*/frame_err_gray*", "u_lrx*/overrun_gray*"]
reason = "frame-error and overrun event counts, 3-bit Gray, read through a gl_sync2 in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring/load_toggle*", "u_ring/acknowledge*"]
reason = "ring load toggle and its acknowledge, one bit changing once a load"

[[crossing]]
scheme = "qualified"
from = ["u_lrx*/u_fifo/storage*", "u_framer/u_records/storage*"]
reason = "FIFO words, written before their write pointer is synchronised and read only behind it"

[[crossing]]
scheme = "qualified"
from = ["u_ring/shadow*"]
reason = "configuration shadow, held from the load until the next acknowledged load, taken on the synchronised load toggle"

[[crossing]]
scheme = "qualified"
from = ["spare_ring_0_sdfrbpq_1_0"]
reason = "pile-up shadow bit, the spare that the ECO stage picks (runs/release_1.2.rst): written on an accepted load with the other shadow bits, held until the next acknowledged load, taken on the synchronised load toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring/holding*"]
reason = "status holding register, written before the acknowledge returns, loaded into the ring only after it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released in each domain by its own gl_rstsync"

[[crossing]]
scheme = "reset"
from = ["u_clkrst/u_rst_*/stage2"]
modes = ["func"]
reason = "each domain's synchronised reset clears the other domains' u_sync_*_alive flags, which release it in two stages of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives rst_n on core_clk and the reset synchronisers are bypassed"

# Scan from the layout flow
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one where a chain changes clock domain, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flip-flops, chains and scan-out muxes are added by the layout flow; scan_en = 0 is functional mode"

# Exclude from coverage
[[coverage.exclude]]
module = "gl_banks"
text = ["end else if (write_late && lat_viol != 8'hff) begin"]
reason = "the scatter-latency violation count steps only on a write over 4 cycles, and the fixed 3-cycle write pipe makes none; every run checks lat_viol = 0"

# Extra survivor and branch runs
[[extra_bench]]
top = "gunnlod_tb"
files = ["build/eco/src/rtl/gunnlod.v", "build/eco/src/tb/gunnlod_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=close_phase +cases=build/eco/src/tests/cases", "+test=lag_hold +cases=build/eco/src/tests/cases",
            "+test=close_hold +cases=build/eco/src/tests/cases"]

# Start from release 1.1's routed core
# No metal layer is frozen, because the ECO redraws wires, vias and fill on all
# of them.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only ECO on the placed spares: the touched nets' wires and vias, and the metal fill stripped and redrawn where they run"

# ECO targets
# Only the ECO's 29 touched nets are rerouted, and power and IR drop stay
# within 1% of release 1.1's (27.922 mW, 0.0695%).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29

[[goal]]
figure = "power_mw"
max = 28.201

[[goal]]
figure = "ir_drop_pct"
max = 0.0702
