# ============================================================================
# route.tcl   Global and detailed routing of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_dir flow lib wires.tcl]
source [file join $project_dir flow lib clocks.tcl]

load_stage 5_clock 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 serves the cells' pin access and Metal3 the west edge pins, so
# both keep more tracks in reserve, as at the first global route after
# placement.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -allow_congestion -verbose \
    -congestion_report_file [file join $::env(BUILD_DIR) reports route_congestion.rpt]

# ----------------------------------------------------------------------------
# Group clocks on global routes
# ----------------------------------------------------------------------------
# The clock stage balanced the group trees with placement parasitics. The
# trees of the widest groups (group 0 spans slice 0 and slice 4) came out
# 0.8 ns later than the others once routed, which broke the port-register
# skew limit, so the trees are measured again on global routes and the
# earlier ones delayed further.
global_route -start_incremental
estimate_parasitics -global_routing
# The clock stage's hand buffers are dont_touch; they are freed for the
# insertion and held again with the new ones.
set ::hand_clock_cells {}
foreach inst [concat [insts_named sched_clock_delay_*] [insts_named fabric_clock_delay_*] \
                     [insts_named sram_clock_*]] {
    lappend ::hand_clock_cells [inst_name $inst]
}
unset_dont_touch $::hand_clock_cells
balance_group_clocks _gr [sram_spines]
detailed_placement
global_route -end_incremental
set_dont_touch $::hand_clock_cells

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

set sram_clock_pins [concat \
    [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"] \
    [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == B_CLK"]]

repair_design
# Setup repair goes on past the scan_en paths that stay missed, and hold
# repair follows the clock stage.
repair_close_reachable
repair_timing -setup

# test_mode is constant in every sign-off mode and changes only with the
# clocks stopped; its removal paths would put delay cells on the reset trees.
set_false_path -hold -from [get_ports test_mode]
# The shift select register is constant in every sign-off mode as well, and
# changes only while all four shift clocks are low (the scan shift
# simulation covers the mode change). Its paths into the SRAM enables would
# otherwise take 4 ns of delay cells against the shift clocks.
set_false_path -hold -from [get_cells u_test.shift_sel*]
set_clock_uncertainty -hold 0.1 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins

detailed_placement
global_route -start_incremental
global_route -end_incremental

stage_report route_global_timing {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {slow fast} {
        report_checks -path_delay max -scene $corner -group_path_count 1 -format end
        report_checks -path_delay min -scene $corner -group_path_count 1 -format end
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# Filler only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# The router stops by the end time that the build may give, in seconds
# since 1970, with its violations left.
set route_limit {}
if {[info exists ::env(ROUTE_DEADLINE)]} {
    set route_limit [list -droute_time_limit [expr {max(600, $::env(ROUTE_DEADLINE) - [clock seconds])}]]
}
detailed_route -output_drc [file join $::env(BUILD_DIR) reports route_drc.rpt] {*}$route_limit
puts "wires removed from nets that miss their driver: [drop_unreachable_wires]"

stage_save 6_route

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas
stage_hook ROUTE_CHECK_TCL

estimate_parasitics -global_routing
stage_report route_timing {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {slow fast} {
        report_checks -path_delay max -scene $corner -group_path_count 1 -format end
        report_checks -path_delay min -scene $corner -group_path_count 1 -format end
        report_clock_skew -scenes $corner
        report_clock_latency -scenes $corner
    }
}
