# ============================================================================
# gundi_evs_crossings.sdc   Reset inputs and clock-domain crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# Each reset asserts asynchronously and is released through the two-stage
# synchronizer of its domain. In the test modes it bypasses the synchronizer
# and the tester changes it only with the clocks stopped. The path from the
# pin is bounded by one period of its domain and has no hold check.

# Scheduler reset, one scheduler period
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports sched_rst_n]
# Fabric reset, one fabric period
set_max_delay 10.0   -ignore_clock_latency -from [get_ports fabric_rst_n]
# Test reset, one test clock period
set_max_delay 10.0   -ignore_clock_latency -from [get_ports test_rst_n]
# No hold check from the asynchronous reset pins
set_false_path -hold -from [get_ports {sched_rst_n fabric_rst_n test_rst_n}]

# ----------------------------------------------------------------------------
# Scheduler and fabric clocks
# ----------------------------------------------------------------------------
# Configuration and counters cross by toggle handshakes through evs_sync,
# with the data held stable while a toggle is in flight. One scheduler
# period bounds every path between the two clocks, so that the data has
# settled before the synchronized toggle is seen. Hold is not checked
# between the two asynchronous clocks.

# Scheduler to fabric, one scheduler period
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks sched_clk]  -to [get_clocks fabric_clk]
# Fabric to scheduler, one scheduler period
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sched_clk]
# No hold check from scheduler to fabric
set_false_path -hold -from [get_clocks sched_clk]  -to [get_clocks fabric_clk]
# No hold check from fabric to scheduler
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sched_clk]
