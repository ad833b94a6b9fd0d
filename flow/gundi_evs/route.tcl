# ============================================================================
# route.tcl   Global and detailed routing of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 5_clock 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A layer adjustment of 0.3 with tracks on the cells' grid kept the
# detailed router's run short on this kit.
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -verbose -congestion_report_file [file join $::env(BUILD_DIR) reports route_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin 30

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# Filler only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

detailed_route -output_drc [file join $::env(BUILD_DIR) reports route_drc.rpt]
check_wiring

stage_save 6_route
