# ECO'd core, pileup_veto held at 0, against release 1.1's routed core

# Inputs
# Both are routed netlists written from the databases; eco/hold_net.py holds
# the configuration bit's net at 0 in the ECO's. The SRAMs are black boxes,
# as gatesyn ref writes them for the RTL. eqcheck refuses inputs in its own
# working folder, so they lie in in/.
input_paths:
  - ['in/release.v', 'in/ref.v.boxes']
  - ['in/eco_held.v', 'in/ref.v.boxes']
verilog_design1_top: 'gunnlod_core'
verilog_design2_top: 'gunnlod_core'
liberty_files: [@LIBERTY@]
hints: []

# Claim
# Registers are free, since a register-by-register run stops on registers
# without a partner; both designs start from rst_n held low.
mode: replace
golden_x: free
coarse_cells: true
reset: {rst_n: 0}
reset_cycles: 4

# Clocks
# Five asynchronous clocks, so the pulse rule is off; crossings are left to
# sign-off.
clock: [core_clk, lk0_clk, lk1_clk, host_clk, ring_clk]
control_rule: off

# Test inputs held at their functional values
# With scan_en at 0 each scan-out mux passes the functional out_d[7:0], and
# every scan flop takes D, so the chain inputs lk0_d and lk1_d act only on the
# function. No port is removed: out_d[7:0] are functional outputs, and the
# lockup latches feed nothing but SCD pins. test_mode at 0 selects the
# functional clocks and the reset synchronisers.
constants: {scan_en: 0, test_mode: 0}

# Budgets
# Two routed netlists of the same placement need no synthesis hints.
threads: @THREADS@
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
