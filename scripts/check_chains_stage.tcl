# ============================================================================
# check_chains_stage.tcl   Chain check on a saved layout stage
# ============================================================================

read_db [file join $::env(BUILD_DIR) $::env(STAGE).odb]
source [file join [file dirname [file normalize [info script]]] check_scan_chains.tcl]
