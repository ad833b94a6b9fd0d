# ============================================================================
# gundi_evs_shift.sdc   Shift mode of gundi_evs
# ============================================================================

set evs_mode shift
set evs_constraints [file dirname [file normalize [info script]]]

source [file join $evs_constraints gundi_evs_clocks.sdc]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Shift mode: resets from the pins, chains shifting
# Reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift divider running
set_case_analysis 1 [get_ports test_shift]
# Scan multiplexers on their scan input
set_case_analysis 1 [get_ports scan_en]

# The mux select register of test control is 1 for as long as the groups
# shift, so every register runs on the shift clock of its group.
set_case_analysis 1 $group_mux_selects
set_case_analysis 1 $shift_select

source [file join $evs_constraints gundi_evs_ports.sdc]
source [file join $evs_constraints gundi_evs_crossings.sdc]
