# ============================================================================
# check_abstract.tcl   Outline, obstructions and pins of the abstract
# ============================================================================

proc fail {message} {
    puts "ABSTRACT FAIL: $message"
    exit 1
}

foreach name {ABSTRACT DEF FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach path [list $::env(ABSTRACT) $::env(DEF)] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# ----------------------------------------------------------------------------
# Die outline and ports of the layout
# ----------------------------------------------------------------------------
# Reading stops at the end of the DEF's PINS section, ahead of the nets.
# The supplies are special nets there, not pins.
set channel [open $::env(DEF)]
set def_dbu    ""
set die_text   ""
set port_count ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
        continue
    }
    if {[regexp {^DIEAREA (.*)$} $line -> die_text]} {
        while {[string first ";" $die_text] < 0 && [gets $channel line] >= 0} {
            append die_text " " $line
        }
        continue
    }
    if {[regexp {^PINS (\d+) ;} $line -> port_count]} {
        break
    }
}
set port_names {}
while {[gets $channel line] >= 0 && ![regexp {^END PINS} $line]} {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        lappend port_names [string map {\\ {}} $name]
    }
}
close $channel
if {$def_dbu eq "" || $die_text eq "" || $port_count eq ""} {
    fail "$::env(DEF) lacks one of UNITS, DIEAREA and PINS"
}
if {[llength $port_names] != $port_count} {
    fail "$::env(DEF) lists [llength $port_names] of its $port_count pins"
}

set def_points {}
foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_text] {
    lappend def_points [list $x $y]
}
if {[llength $def_points] == 2} {
    lassign $def_points low high
    set def_points [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
}
if {[llength $def_points] < 4} {
    fail "DIEAREA not understood: $die_text"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set tech_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
with_output_to_variable read_log {
    set read_failed [catch {
        read_lef $tech_lef
        read_lef $::env(ABSTRACT)
    } read_error]
}
puts -nonewline $read_log
if {$read_failed} {
    fail "abstract not read: $read_error"
}
foreach line [split $read_log \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        fail "reading the abstract: $line"
    }
}

set master [[ord::get_db] findMaster gundi_evs]
if {$master eq "NULL" || $master eq ""} {
    fail "no macro gundi_evs in $::env(ABSTRACT)"
}
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set scale [expr {double($dbu) / $def_dbu}]

set die_points {}
set xs {}
set ys {}
foreach point $def_points {
    lassign $point x y
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    lappend die_points [list $x $y]
    lappend xs $x
    lappend ys $y
}
set die_width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Area of a polygon from its corners
proc polygon_area {points} {
    set twice 0.0
    foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $this x1 y1
        lassign $next x2 y2
        set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
    }
    return [expr {abs($twice) / 2.0}]
}

# Area of the die outline within a box, by clipping the outline to each
# side of the box in turn
proc area_in_die {box} {
    lassign $box left bottom right top
    set points $::die_points
    foreach {axis bound keep} [list x $left above x $right below y $bottom above y $top below] {
        set clipped {}
        set count [llength $points]
        for {set i 0} {$i < $count} {incr i} {
            set this [lindex $points $i]
            set next [lindex $points [expr {($i + 1) % $count}]]
            set index [expr {$axis eq "x" ? 0 : 1}]
            set this_value [lindex $this $index]
            set next_value [lindex $next $index]
            set this_in [expr {$keep eq "above" ? $this_value >= $bound : $this_value <= $bound}]
            set next_in [expr {$keep eq "above" ? $next_value >= $bound : $next_value <= $bound}]
            if {$this_in} {
                lappend clipped $this
            }
            if {$this_in != $next_in} {
                set t [expr {double($bound - $this_value) / ($next_value - $this_value)}]
                lassign $this x1 y1
                lassign $next x2 y2
                lappend clipped [list [expr {$x1 + $t * ($x2 - $x1)}] [expr {$y1 + $t * ($y2 - $y1)}]]
            }
        }
        set points $clipped
        if {[llength $points] < 3} {
            return 0.0
        }
    }
    return [polygon_area $points]
}

proc box_of {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc box_area {box} {
    lassign $box left bottom right top
    return [expr {double($right - $left) * ($top - $bottom)}]
}

# A box reaches the notch, or beyond the die, where part of it lies
# outside the die outline
proc outside_die {box} {
    return [expr {[area_in_die $box] < [box_area $box] - 0.5}]
}

# ----------------------------------------------------------------------------
# Size and outline
# ----------------------------------------------------------------------------
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    fail [format "macro size %.3f x %.3f um, die %.3f x %.3f um" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
}

set overlap_boxes {}
set obstructions  {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
        lappend overlap_boxes [box_of $box]
    } else {
        lappend obstructions $box
    }
}
set faults {}
if {[llength $overlap_boxes] == 0} {
    lappend faults "the abstract has no OVERLAP outline"
}
set overlap_area 0.0
foreach box $overlap_boxes {
    if {[outside_die $box]} {
        lappend faults "OVERLAP rectangle $box lies outside the die outline"
    }
    set overlap_area [expr {$overlap_area + [box_area $box]}]
}
foreach a $overlap_boxes {
    foreach b $overlap_boxes {
        if {$a ne $b && [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
            && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
            lappend faults "OVERLAP rectangles $a and $b overlap"
        }
    }
}
set die_area [polygon_area $die_points]
if {abs($overlap_area - $die_area) > 0.5} {
    lappend faults [format "OVERLAP covers %.0f um2 of a die outline of %.0f um2" \
        [expr {$overlap_area / $dbu / $dbu}] [expr {$die_area / $dbu / $dbu}]]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set obstruction_outside 0
foreach box $obstructions {
    if {[outside_die [box_of $box]]} {
        incr obstruction_outside
        if {$obstruction_outside <= 5} {
            set layer [$box getTechLayer]
            puts "obstruction outside the L: [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [box_of $box]"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_count   0
set pin_outside 0
set bare_pins   {}
array set by_use {SIGNAL 0 POWER 0 GROUND 0 CLOCK 0}
set signal_names {}
foreach mterm [$master getMTerms] {
    incr pin_count
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} {
        lappend signal_names [$mterm getName]
    }
    if {![info exists by_use($use)]} {
        set by_use($use) 0
    }
    incr by_use($use)
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            if {[outside_die [box_of $box]]} {
                incr pin_outside
            }
        }
    }
    if {$shapes == 0} {
        lappend bare_pins [$mterm getName]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "abstract %s: %.2f x %.2f um, OVERLAP %d rectangles over %.0f um2 of the L" \
    [file tail $::env(ABSTRACT)] [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
    [llength $overlap_boxes] [expr {$overlap_area / $dbu / $dbu}]]
puts "obstructions: [llength $obstructions], outside the L $obstruction_outside"
set uses {}
foreach use [lsort [array names by_use]] {
    lappend uses "$use $by_use($use)"
}
puts "pins: $pin_count ([join $uses {, }]), ports in the layout $port_count, pin shapes outside the L $pin_outside"

if {$obstruction_outside > 0} {
    lappend faults "$obstruction_outside obstructions reach into the notch or beyond the die"
}
set missing {}
foreach name $port_names {
    if {$name ni $signal_names} {
        lappend missing $name
    }
}
set extra {}
foreach name $signal_names {
    if {$name ni $port_names} {
        lappend extra $name
    }
}
if {[llength $missing] > 0 || [llength $extra] > 0} {
    lappend faults "[llength $missing] ports of the layout missing, such as [lindex $missing 0], and [llength $extra] pins not in the layout, such as [lindex $extra 0]"
}
if {$by_use(POWER) == 0 || $by_use(GROUND) == 0} {
    lappend faults "the abstract lacks a power or a ground pin"
}
if {[llength $bare_pins] > 0} {
    lappend faults "[llength $bare_pins] pins without shapes, such as [lindex $bare_pins 0]"
}
if {$pin_outside > 0} {
    lappend faults "$pin_outside pin shapes lie outside the L"
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "ABSTRACT FAULT: $fault"
    }
    fail "[llength $faults] faults in [file tail $::env(ABSTRACT)]"
}
puts "ABSTRACT PASS"
