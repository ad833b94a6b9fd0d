# ============================================================================
# eco.tcl   One ECO round on the routed gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_dir flow lib wires.tcl]

load_stage 6_route 1

# Parasitics of the last extraction, one file per corner
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(SPEF_DIR) $corner.spef]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Cells that stay in place are locked while the new ones are legalized.
set unchanged {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}

# Repairs as in the clock stage
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
} else {
    set sram_clock_pins [concat \
        [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"] \
        [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == B_CLK"]]
    set_opt_config -close_reachable 1
    repair_timing -setup
    set_false_path -hold -from [get_ports test_mode]
    set_false_path -hold -from [get_cells u_test.shift_sel*]
    set_clock_uncertainty -hold 0.1 $sram_clock_pins
    repair_timing -hold -hold_margin 0.05
    unset_clock_uncertainty -hold $sram_clock_pins
}

foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc [file join $::env(BUILD_DIR) reports eco_drc.rpt]
puts "wires removed from nets that miss their driver: [drop_unreachable_wires]"
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

stage_save 7_eco
