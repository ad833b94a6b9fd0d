# ----------------------------------------------------------------------------
# gundi_evs.limits.toml   Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size
cells = 105000

# Functional drop is 2% at 1.25 times the peak workload, which is the
# workload that sign-off runs, so its own figure may be at most 1.6%.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["sched_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes          = ["func", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.235]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["add_pkt_*", "add_noc_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["disp_*", "rel_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = ["scan_*", "test_mode", "test_shift"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name   = ["sched_clk", "fabric_clk", "test_clk", "sched_rst_n", "fabric_rst_n", "test_rst_n"]
modes  = ["func", "shift", "capture"]
driver = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Workload run: cycles of the measured window over the operations of the
# slowest slice, printed to two decimals
[[goal]]
figure = "bench_slice_cycles_per_op"
max    = 2.0

# Directed run: longest release-port to core-queue write, no contention
[[goal]]
figure = "bench_release_to_queue_cycles"
max    = 8
