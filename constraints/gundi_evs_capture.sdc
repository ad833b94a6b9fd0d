# ============================================================================
# gundi_evs_capture.sdc   Capture mode of gundi_evs at speed
# ============================================================================

set evs_mode capture
set evs_constraints [file dirname [file normalize [info script]]]

source [file join $evs_constraints gundi_evs_clocks.sdc]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Capture mode: resets from the pins, scan_en a timed input
# Reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift divider held in reset
set_case_analysis 0 [get_ports test_shift]

# The mux select register of test control is 0 while test_shift is 0, so
# capture runs on the functional clocks at full rate.
set_case_analysis 0 $group_mux_selects
set_case_analysis 0 $shift_select

source [file join $evs_constraints gundi_evs_ports.sdc]
source [file join $evs_constraints gundi_evs_crossings.sdc]
