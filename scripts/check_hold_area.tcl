# ============================================================================
# check_hold_area.tcl   Hold buffer share of the cell area
# ============================================================================

set script_dir  [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source [file join $project_dir flow lib stage.tcl]
source [file join $project_dir flow lib query.tcl]

proc fail {message} {
    puts "HOLD AREA FAIL: $message"
    exit 1
}

if {![info exists ::env(BUILD_DIR)]} {
    fail "BUILD_DIR is not set"
}
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_route"}]
set limit_pct 2.0

set database [stage_path $stage odb]
if {![file exists $database]} {
    fail "no database $database"
}
read_db $database

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------
# Hold repair names each of its cells hold<N>. Standard-cell area leaves
# out the SRAMs, filler and decap (CORE SPACER) and taps.
set cell_count 0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set hold_masters {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [inst_area $inst]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [$master getName]
    }
}
if {$cell_count == 0 || $cell_area <= 0.0} {
    fail "$database has no standard cells"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-24s %6s %10s" master cells area_um2]
foreach master [lsort [dict keys $hold_masters]] {
    set width  [to_um [[[ord::get_db] findMaster $master] getWidth]]
    set height [to_um [[[ord::get_db] findMaster $master] getHeight]]
    set count  [dict get $hold_masters $master]
    puts [format "%-24s %6d %10.1f" $master $count [expr {$count * $width * $height}]]
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit_pct ? "pass" : "fail"}]
puts [format "hold_area %d cells %.0f um2 of %.0f um2 in %d cells, %.3f %%  limit %.2f %%  %s" \
    $hold_count $hold_area $cell_area $cell_count $share $limit_pct $verdict]
if {$verdict eq "fail"} {
    puts "HOLD AREA FAIL"
    exit 1
}
puts "HOLD AREA PASS"
