# ============================================================================
# handoff.tcl   Abstract, netlist and parasitics for chip integration
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_dir flow lib extract.tcl]

set stage   $::env(STAGE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

stage_load $stage

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Die outline as rectangles, one per horizontal band between its corners
proc outline_rects {points} {
    set edges {}
    set ys {}
    foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $this x1 y1
        lassign $next x2 y2
        if {$x1 == $x2 && $y1 != $y2} {
            lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        } elseif {$y1 != $y2 || $x1 == $x2} {
            error "die outline edge $x1 $y1 to $x2 $y2 is not rectilinear"
        }
        lappend ys $y1
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set xs {}
        foreach edge $edges {
            lassign $edge x bottom top
            if {$bottom <= $low && $top >= $high} {
                lappend xs $x
            }
        }
        set xs [lsort -integer $xs]
        foreach {left right} $xs {
            lappend rects [list $left $low $right $high]
        }
    }
    return $rects
}

# Parts of a rectangle that lie inside the outline
proc clip_to_outline {rect outline} {
    lassign $rect x1 y1 x2 y2
    set parts {}
    foreach band $outline {
        lassign $band bx1 by1 bx2 by2
        set left   [expr {max($x1, $bx1)}]
        set bottom [expr {max($y1, $by1)}]
        set right  [expr {min($x2, $bx2)}]
        set top    [expr {min($y2, $by2)}]
        if {$right > $left && $top > $bottom} {
            lappend parts [list $left $bottom $right $top]
        }
    }
    return $parts
}

proc rect_area {rect} {
    lassign $rect x1 y1 x2 y2
    return [expr {wide($x2 - $x1) * ($y2 - $y1)}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
if {[$die_box xMin] != 0 || [$die_box yMin] != 0} {
    error "die origin [$die_box xMin] [$die_box yMin] is not 0 0"
}
set die_points [[$block getDieAreaPolygon] getPoints]
if {[lindex $die_points 0] eq [lindex $die_points end]} {
    set die_points [lrange $die_points 0 end-1]
}
set outline [outline_rects $die_points]
puts "die outline: [llength $die_points] corners, [llength $outline] rectangles"

proc lef_rect {rect dbu} {
    set numbers {}
    foreach value $rect {
        lappend numbers [expr {double($value) / $dbu}]
    }
    return "     RECT  [join $numbers] ;"
}

# The writer takes the die's bounding box for the block and obstructs the
# notched quarter on every layer. The L goes in as OVERLAP rectangles and
# every obstruction is clipped to it, so that the top can place and route
# in the notch.
set box_abstract [file join $::env(BUILD_DIR) gundi_evs_box.lef]
write_abstract_lef $box_abstract

set channel [open $box_abstract]
set lines [split [read $channel] \n]
close $channel

set output {}
set in_obs 0
set obs_count 0
set layer_lines {}
array set tally {kept 0 clipped 0 parts 0 dropped 0}
foreach line $lines {
    if {!$in_obs} {
        if {[regexp {^\s+OBS\s*$} $line]} {
            set in_obs 1
            incr obs_count
            # OVERLAP first
            lappend output $line "    LAYER OVERLAP ;"
            foreach rect $outline {
                lappend output [lef_rect $rect $dbu]
            }
            continue
        }
        if {[regexp {^\s*DATABASE MICRONS (\d+)\s*;} $line -> lef_dbu] && $lef_dbu != $dbu} {
            error "abstract has $lef_dbu database units per micron, the design $dbu"
        }
        lappend output $line
        continue
    }

    if {[regexp {^\s+LAYER\s+(\S+)\s*;\s*$} $line -> name]} {
        if {[llength $layer_lines] > 1} {
            lappend output {*}$layer_lines
        }
        if {$name eq "OVERLAP"} {
            error "abstract from the writer already has OVERLAP shapes"
        }
        set layer_lines [list $line]
    } elseif {[regexp {^\s+END\s*$} $line]} {
        if {[llength $layer_lines] > 1} {
            lappend output {*}$layer_lines
        }
        set layer_lines {}
        lappend output $line
        set in_obs 0
    } elseif {[llength $layer_lines] && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
        set rect {}
        foreach value [list $x1 $y1 $x2 $y2] {
            lappend rect [expr {round($value * $dbu)}]
        }
        set parts [clip_to_outline $rect $outline]
        set inside 0
        foreach part $parts {
            incr inside [rect_area $part]
        }
        if {$inside == [rect_area $rect]} {
            lappend layer_lines $line
            incr tally(kept)
        } elseif {[llength $parts] == 0} {
            incr tally(dropped)
        } else {
            foreach part $parts {
                lappend layer_lines [lef_rect $part $dbu]
            }
            incr tally(clipped)
            incr tally(parts) [llength $parts]
        }
    } else {
        error "obstruction line of the abstract not understood: '$line'"
    }
}
if {$obs_count != 1 || $in_obs} {
    error "abstract from the writer has $obs_count obstruction sections"
}

set channel [open [file join $out_dir gundi_evs.lef] w]
puts -nonewline $channel [join $output \n]
close $channel
puts "abstract obstructions: $tally(kept) kept, $tally(clipped) clipped into $tally(parts), $tally(dropped) outside the L dropped"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Filler cells have no function and are left out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    [file join $out_dir gundi_evs.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The route may still hold shorts and opens. The build passes the options
# under which extraction keeps its result despite them.
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_corners $out_dir gundi_evs $extract_options

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach name {gundi_evs.lef gundi_evs.v gundi_evs_slow.spef gundi_evs_typ.spef gundi_evs_fast.spef} {
    set path [file join $out_dir $name]
    if {![file exists $path] || [file size $path] == 0} {
        error "handoff: $path was not written"
    }
    puts "handoff: $name, [file size $path] bytes"
}
