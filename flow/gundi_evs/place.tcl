# ============================================================================
# place.tcl   Global and detailed placement of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 3_pins
source [stage_path 1_floorplan_values tcl]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells fill about half of the rows left between the SRAMs and their
# keep-outs, so a target of 0.6 spreads them without starving the channels.
global_placement -timing_driven -routability_driven -density 0.6

# Scan chains are stitched here, by location.
stage_hook POST_GLOBAL_PLACE_TCL

stage_save 4_1_global_place

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

stage_report place_timing {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -scene slow -group_path_count 1 -format end
    report_checks -path_delay max -scene slow -group_path_count 1
}

set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
}
set core_l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) * 0.75}]
stage_report place_utilization {
    puts [format "cells %d, cell area %.0f um2, SRAM area %.0f um2" \
        [llength [[block] getInsts]] $cell_area $macro_area]
    puts [format "utilization over the L %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
    report_region_density $region_table 1
    report_region_density $channel_table 1
}

# ----------------------------------------------------------------------------
# First global route
# ----------------------------------------------------------------------------
# Metal2 serves the cells' pin access and Metal3 the west edge pins, so
# both keep more tracks in reserve. The placer reads these adjustments too,
# so they are set only after placement.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -allow_congestion -verbose -congestion_report_file [file join $::env(BUILD_DIR) reports place_congestion.rpt]

stage_save 4_place
