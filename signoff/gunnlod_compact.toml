# Compact chip sign-off configuration, revision B
include = "signoff/gunnlod.limits.toml"
name = "gunnlod-$variant"
design = "designs/gunnlod_revb.json"
cells = 56                         # planned: 55 pads and the hardened core

# Name the build folders
[vars]
variant = "compact"
chip = "build/compact/chip"
views = "build/compact/core/views"
io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "$chip/synth/gunnlod.v"
def = "$chip/final.def"
gds = "$chip/final.gds"

# Feed points at the supply pads' rails
# make compact-feed-points fails when a point differs from the pad ring.
[power]
sources.VDD = [["TopMetal2", 404.50, 2061.00], ["TopMetal2", 419.50, 2061.00], ["TopMetal2", 746.50, 2061.00],
               ["TopMetal2", 761.50, 2061.00], ["TopMetal2", 1088.50, 2061.00], ["TopMetal2", 1103.50, 2061.00],
               ["TopMetal2", 1529.50, 289.00], ["TopMetal2", 1544.50, 289.00]]
sources.VSS = [["TopMetal1", 576.00, 2041.00], ["TopMetal1", 551.00, 2041.00], ["TopMetal1", 918.00, 2041.00],
               ["TopMetal1", 891.00, 2041.00], ["TopMetal1", 1260.00, 2041.00], ["TopMetal1", 1231.00, 2041.00],
               ["TopMetal1", 1672.00, 309.00], ["TopMetal1", 1647.00, 309.00]]

# Kit views with the pad ring
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Pad timing by corner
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
sdc = ["constraints/gunnlod.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gunnlod.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gunnlod.sdc"]

# Hardened core and its SRAMs
[[macro]]
name = "gunnlod_core"
lef = "$views/gunnlod_core.lef"
gds = "$views/gunnlod_core.gds"
lib = { slow = "$views/gunnlod_core_slow.lib", typical = "$views/gunnlod_core_typ.lib", fast = "$views/gunnlod_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Bond pads
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Board loads past the pads' limit
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_ring_out/pad"]
reason = "the board's 8 pF exceeds the pad's 2.63 pF max_capacitance; its delay tables reach 30 pF"

# Clock crossings
# The reset synchronisers are judged inside the core.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "asynchronous reset pin into the core, released in each domain by the core's own gl_rstsync; in test mode the tester drives it on core_clk"

# Scan chain entries
[[crossing]]
scheme = "other"
from = ["lk0_d", "lk1_d"]
to = ["u_core.lk0_d", "u_core.lk1_d"]
reason = "scan chain entries: inside the core each link data pin also feeds the first scan input of a chain whose register may be on another clock; a chain carries data only in shift, where every domain runs on core_clk; the core's own crossings check judges the link receivers"

# Exclude from coverage
[[coverage.exclude]]
module = "gl_banks"
text = ["end else if (write_late && lat_viol != 8'hff) begin"]
reason = "the scatter-latency violation count steps only on a write over 4 cycles, and the fixed 3-cycle write pipe makes none; every run checks lat_viol = 0"

# Extra survivor and branch runs
[[extra_bench]]
top = "gunnlod_tb"
files = ["build/revb/src/tb/gunnlod_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=close_phase +cases=build/revb/src/tests/cases", "+test=lag_hold +cases=build/revb/src/tests/cases",
            "+test=close_hold +cases=build/revb/src/tests/cases"]

# Compact die of 2350 x 2350 um
[[goal]]
figure = "die_area_um2"
max = 5535360.0

# Chip power on the workload
[[goal]]
figure = "power_mw"
max = 53.1
