# ============================================================================
# handoff_sdc.tcl   Flat constraints of one mode
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $flow_dir]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

source [file join $project_dir flow lib stage.tcl]

set stage    $::env(STAGE)
set mode     $::env(SDC_MODE)
set spef     $::env(SPEF)
set sdc_file $::env(SDC_FILE)

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# ----------------------------------------------------------------------------
# Slow corner and parasitics
# ----------------------------------------------------------------------------
# The port delays count from a register whose clock arrival is the mean
# one, and which register that is depends on the parasitics. The file is
# written at the slow corner, where the targets stand, with its extraction.
define_corners slow
read_liberty -corner slow [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner slow [file join $sram_dir lib ${sram}_slow_1p08V_125C.lib]
}

stage_load $stage

if {![file exists $spef]} {
    error "no parasitics $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints gundi_evs_$mode.sdc]

write_sdc $sdc_file

if {![file exists $sdc_file] || [file size $sdc_file] == 0} {
    error "constraints $sdc_file were not written"
}
puts "constraints $mode: $sdc_file, [file size $sdc_file] bytes"
