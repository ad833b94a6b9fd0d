# ============================================================================
# gundi_evs_flow.sdc   Layout constraints covering every mode at once
# ============================================================================

set evs_mode capture
set evs_constraints [file dirname [file normalize [info script]]]

# Shift clocks only once the clock tree is built
set evs_flow_clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

source [file join $evs_constraints gundi_evs_clocks.sdc]

# test_mode, test_shift, scan_en and the group clock mux selects are left
# free, so that repair sees the paths of every mode, shift hold included.
# Behind the group clock muxes a register runs on its functional clock or
# on its shift clock, never on both, so the two sets are exclusive.
if {$evs_flow_clocks} {
    set_clock_groups -logically_exclusive \
        -group {sched_clk fabric_clk} \
        -group {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
}

source [file join $evs_constraints gundi_evs_ports.sdc]
source [file join $evs_constraints gundi_evs_crossings.sdc]

# test_mode changes only between test sessions, with every clock stopped.
# Its paths through the reset bypass get two scheduler periods in the
# layout instead of the one period of a clock crossing.
set_max_delay 15.625 -ignore_clock_latency -from [get_ports test_mode]

# The shift select register of test control, which also turns the SRAM
# enables off, is constant in every sign-off mode. The layout leaves it
# free, and it changes only while the scheduler clock is stopped for a mode
# change, so its paths into the scheduler get one scheduler period and no
# hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks sched_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks sched_clk]
