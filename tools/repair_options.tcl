# ============================================================================
# repair_options.tcl   Layout tool's own repair options
# ============================================================================

# Setup repair also closes ends that it can reach within the clock
proc repair_close_reachable {} {
    set_opt_config -close_reachable 1
}

# Price of area against slack in setup repair
proc repair_area_price {ratio} {
    set_opt_config -area_per_period $ratio
}

# Hold repair aims ends that miss this far past the margin
proc hold_beyond_options {time} {
    return [list -hold_beyond $time]
}
