# ============================================================================
# gundi_evs_func.sdc   Functional mode of gundi_evs
# ============================================================================

set evs_mode func
set evs_constraints [file dirname [file normalize [info script]]]

source [file join $evs_constraints gundi_evs_clocks.sdc]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# Shift divider held in reset
set_case_analysis 0 [get_ports test_shift]

# Scan multiplexers on their functional input
set_case_analysis 0 [get_ports scan_en]

# The group clock muxes are selected by a register of test control, which
# stays 0 while test_shift is 0, so they pass the functional clocks.
set_case_analysis 0 $group_mux_selects
set_case_analysis 0 $shift_select

source [file join $evs_constraints gundi_evs_ports.sdc]
source [file join $evs_constraints gundi_evs_crossings.sdc]
