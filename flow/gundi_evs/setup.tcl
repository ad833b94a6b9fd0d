# ============================================================================
# setup.tcl   Libraries, corners and constraints of gundi_evs
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $flow_dir]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

source [file join $project_dir flow lib stage.tcl]
source [file join $project_dir flow lib query.tcl]

# Repair options that not every layout tool has. The hook
# REPAIR_OPTIONS_TCL gives them; without it these steps do nothing.
proc repair_close_reachable {} {}
proc repair_area_price {ratio} {}
proc hold_beyond_options {time} {
    return {}
}
stage_hook REPAIR_OPTIONS_TCL

if {![info exists ::env(BUILD_DIR)]} {
    error "BUILD_DIR is not set"
}

# Two threads unless the build gives more
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_256x16_c2_bm_bist

set lef_files [list \
    [file join $platform_dir lef sg13g2_tech.lef] \
    [file join $platform_dir lef sg13g2_stdcell.lef] \
    [file join $sram_dir lef $sram_1p.lef] \
    [file join $sram_dir lef $sram_2p.lef]]

# The SRAM views are characterized at -55 C for the fast corner.
set slow_libs [list \
    [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib] \
    [file join $sram_dir lib ${sram_1p}_slow_1p08V_125C.lib] \
    [file join $sram_dir lib ${sram_2p}_slow_1p08V_125C.lib]]
set fast_libs [list \
    [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [file join $sram_dir lib ${sram_1p}_fast_1p32V_m55C.lib] \
    [file join $sram_dir lib ${sram_2p}_fast_1p32V_m55C.lib]]

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
set signal_layers   Metal1-Metal5
set clock_layers    Metal2-Metal5
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set flow_sdc        [file join $project_dir constraints gundi_evs_flow.sdc]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Design from a netlist or from a saved stage
proc load_netlist {path} {
    foreach lef $::lef_files {
        read_lef $lef
    }
    read_verilog $path
    link_design gundi_evs
}

# Stages from the clock tree on read the constraints with the tree built.
proc load_stage {name {tree_built 0}} {
    set ::clock_tree_built $tree_built
    stage_load $name
    apply_settings
}

# Constraints, wire values and layers, again in every session
proc apply_settings {} {
    read_sdc $::flow_sdc
    source [file join $::platform_dir setRC.tcl]
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
