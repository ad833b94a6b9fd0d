# ============================================================================
# check_utilization.tcl   Routed utilization over the L-shaped core
# ============================================================================

set script_dir  [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source [file join $project_dir flow lib stage.tcl]
source [file join $project_dir flow lib query.tcl]

proc fail {message} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

if {![info exists ::env(BUILD_DIR)]} {
    fail "BUILD_DIR is not set"
}
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_route"}]
set target 62.0

# ----------------------------------------------------------------------------
# Placement figure
# ----------------------------------------------------------------------------
set report [file join $::env(BUILD_DIR) reports place_utilization.rpt]
if {![file exists $report]} {
    fail "no placement report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp -line {^utilization over the L ([0-9.]+)%$} $text -> placed_pct]} {
    fail "$report has no line 'utilization over the L'"
}

# ----------------------------------------------------------------------------
# Routed figure
# ----------------------------------------------------------------------------
set database [stage_path $stage odb]
if {![file exists $database]} {
    fail "no database $database"
}
read_db $database

# The database keeps the core as its bounding box and the L only in the
# die outline, so the core is the die outline moved in by the core
# margins, which are the same on every side.
proc corners_of {polygon} {
    set points [$polygon getPoints]
    if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    return $points
}

proc signed_area {points} {
    set twice 0.0
    foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $this x1 y1
        lassign $next x2 y2
        set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
    }
    return [expr {$twice / 2.0}]
}

set die_points [corners_of [[block] getDieAreaPolygon]]
set die_box    [[block] getDieArea]
set core_box   [[block] getCoreArea]
set margin_x   [expr {[$core_box xMin] - [$die_box xMin]}]
set margin_y   [expr {[$core_box yMin] - [$die_box yMin]}]
if {[llength $die_points] < 4 || $margin_x <= 0 || $margin_y <= 0} {
    fail "die outline of [llength $die_points] corners and core margins $margin_x $margin_y"
}
if {[$die_box xMax] - [$core_box xMax] != $margin_x || [$die_box yMax] - [$core_box yMax] != $margin_y} {
    fail "core margins differ between the sides"
}

# Each edge moves inward, and each new corner is the crossing of the
# moved edges on either side of it.
set turn [expr {[signed_area $die_points] > 0 ? 1 : -1}]
set count [llength $die_points]
set lines {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die_points $i] x1 y1
    lassign [lindex $die_points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $y1 != $y2} {
        set sign [expr {$y2 > $y1 ? 1 : -1}]
        lappend lines [list x [expr {$x1 - $turn * $sign * $margin_x}]]
    } elseif {$y1 == $y2 && $x1 != $x2} {
        set sign [expr {$x2 > $x1 ? 1 : -1}]
        lappend lines [list y [expr {$y1 + $turn * $sign * $margin_y}]]
    } else {
        fail "die outline edge $x1 $y1 to $x2 $y2 is not rectilinear"
    }
}
set points {}
for {set i 0} {$i < $count} {incr i} {
    set before [lindex $lines [expr {($i + $count - 1) % $count}]]
    set after  [lindex $lines $i]
    if {[lindex $before 0] eq [lindex $after 0]} {
        fail "die outline has two edges in line at corner $i"
    }
    set point [expr {[lindex $before 0] eq "x" ? [list [lindex $before 1] [lindex $after 1]] \
                                               : [list [lindex $after 1] [lindex $before 1]]}]
    lappend points $point
}
set core_area [expr {abs([signed_area $points]) / pow([[block] getDbUnitsPerMicron], 2)}]
set box_area  [expr {[to_um [$core_box dx]] * [to_um [$core_box dy]]}]
if {$core_area <= 0.0 || $core_area > $box_area * 1.000001} {
    fail [format "core outline area %.0f um2 against a core box of %.0f um2" $core_area $box_area]
}

# Filler and decap (CORE SPACER) are left out, as at placement, where
# none is placed yet.
set cell_count 0
set cell_area  0.0
set sram_count 0
set sram_area  0.0
foreach inst [[block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        incr sram_count
        set sram_area [expr {$sram_area + [inst_area $inst]}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        incr cell_count
        set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
}
if {$cell_count == 0 || $sram_count == 0} {
    fail "$database has $cell_count cells and $sram_count SRAMs"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set routed_pct [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "core L %.0f um2 (%d corners), %d cells %.0f um2, %d SRAMs %.0f um2" \
    $core_area [llength $points] $cell_count $cell_area $sram_count $sram_area]
puts [format "utilization %s %.1f %%  placement %.1f %% (%+.1f)  start target %.1f %% (%+.1f)" \
    $stage $routed_pct $placed_pct [expr {$routed_pct - $placed_pct}] $target [expr {$routed_pct - $target}]]
puts "UTILIZATION REPORTED"
