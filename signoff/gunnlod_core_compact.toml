# Compact core sign-off configuration, revision B
include = "signoff/gunnlod_core.limits.toml"
name = "gunnlod_core-$variant"
design = "designs/gunnlod_core_revb.json"

# Name the build folder
[vars]
variant = "compact"
core = "build/compact/core"
io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "$core/synth/gunnlod_core.v"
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
sdc = ["constraints/gunnlod_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnlod_core.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gunnlod_core.sdc"]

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
files = ["build/revb/src/rtl/gunnlod.v", "build/revb/src/tb/gunnlod_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=close_phase +cases=build/revb/src/tests/cases", "+test=lag_hold +cases=build/revb/src/tests/cases",
            "+test=close_hold +cases=build/revb/src/tests/cases"]

# Compact core outline
# The 1591.68 x 1591.38 um block leaves a 20 um channel in the 2350 um die.
[[goal]]
figure = "die_area_um2"
max = 2533000.0

# Core power on the workload
# 30% under release 1.3's compact core, 27.435 mW.
[[goal]]
figure = "power_mw"
max = 19.2
