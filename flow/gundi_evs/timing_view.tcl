# ============================================================================
# timing_view.tcl   Liberty view of one mode at one corner
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname [file dirname $flow_dir]]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

source [file join $project_dir flow lib stage.tcl]

set stage     $::env(STAGE)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set spef      $::env(SPEF)
set view_file $::env(VIEW_FILE)

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Only this corner is defined, because with a second one in the session
# the fast view can take the slow corner's delays.
switch $corner {
    slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
    fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}

define_corners $corner
read_liberty -corner $corner [file join $platform_dir lib sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner $corner [file join $sram_dir lib ${sram}_$sram_corner.lib]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
stage_load $stage

if {![file exists $spef]} {
    error "no parasitics $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# The top drives the ports with its own cells. Some timers put the clock
# ports' driving cell into every arc of a model, so the view is written
# from a run-time copy of the constraints without set_driving_cell.
set sdc_copy [file join $::env(BUILD_DIR) view_constraints ${mode}_$corner]
file delete -force $sdc_copy
file mkdir $sdc_copy

set dropped 0
foreach path [glob [file join $project_dir constraints *.sdc]] {
    set channel [open $path]
    set text [read $channel]
    close $channel

    incr dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]

    set channel [open [file join $sdc_copy [file tail $path]] w]
    puts -nonewline $channel $text
    close $channel
}
if {$dropped == 0} {
    error "no set_driving_cell line found in the constraints"
}
puts "view constraints: $dropped set_driving_cell lines left out"

set ::clock_tree_built 1
read_sdc [file join $sdc_copy gundi_evs_$mode.sdc]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name gundi_evs_${mode}_$corner \
    -cell_name gundi_evs $view_file

if {![file exists $view_file] || [file size $view_file] == 0} {
    error "timing view $view_file was not written"
}
puts "timing view $mode $corner: $view_file, [file size $view_file] bytes"
