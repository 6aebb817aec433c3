# ECO chip sign-off configuration
include = "signoff/gunnlod.limits.toml"
name = "gunnlod-eco"
design = "designs/gunnlod_eco.json"
cells = 56                         # planned: 55 pads and the hardened core

# Name the ECO and release builds
[vars]
chip = "build/eco/chip"
views = "build/eco/core/views"
release = "build/chip"
io = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

# Release 1.1's chip netlist
[files]
synth = "$release/synth/gunnlod.v"
def = "$chip/final.def"
gds = "$chip/final.gds"

# Feed points at the supply pads' rails
# make checks-feed-points fails when a point differs from the pad ring.
[power]
sources.VDD = [["TopMetal2", 411.50, 2191.00], ["TopMetal2", 426.50, 2191.00], ["TopMetal2", 779.50, 2191.00],
               ["TopMetal2", 794.50, 2191.00], ["TopMetal2", 1147.50, 2191.00], ["TopMetal2", 1162.50, 2191.00],
               ["TopMetal2", 1621.50, 289.00], ["TopMetal2", 1636.50, 289.00]]
sources.VSS = [["TopMetal1", 589.00, 2171.00], ["TopMetal1", 613.00, 2171.00], ["TopMetal1", 964.00, 2171.00],
               ["TopMetal1", 991.00, 2171.00], ["TopMetal1", 1332.00, 2171.00], ["TopMetal1", 1307.00, 2171.00],
               ["TopMetal1", 1785.00, 309.00], ["TopMetal1", 1761.00, 309.00]]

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
files = ["build/eco/src/tb/gunnlod_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=close_phase +cases=build/eco/src/tests/cases", "+test=lag_hold +cases=build/eco/src/tests/cases",
            "+test=close_hold +cases=build/eco/src/tests/cases"]

# Start from release 1.1's chip
[frozen]
start = "$release/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
          "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the chip's database is release 1.1's; the ECO changes the core's metal only, which the chip reads as a macro"

# ECO targets at the chip
# Power and IR drop stay within 1% of release 1.1's (61.820 mW, 0.587%).
[[goal]]
figure = "power_mw"
max = 62.438

[[goal]]
figure = "ir_drop_pct"
max = 0.593
