# ============================================================================
# route_check.tcl   Wiring check of a routed stage
# ============================================================================

# Opens, dead ends and rings of wire, by metal alone. A count above zero
# is reported and does not stop the stage, since sign-off judges the route.
puts "wiring faults: [check_wiring]"
