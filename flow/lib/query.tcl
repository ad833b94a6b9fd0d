# ============================================================================
# query.tcl   Instance queries, macro placement and region figures
# ============================================================================

proc block {} {
    return [ord::get_db_block]
}

proc um {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# Instances whose master matches a glob pattern, sorted by name
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [inst_name $a] [inst_name $b]]
}

# Instance name as written in the netlist; the database keeps the escapes
# of flattened names (gen_slice\[0\].u_slice...)
proc inst_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Instances whose name matches a glob pattern
proc insts_named {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [inst_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# Area of an instance in square microns
proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Place and fix a macro with its lower left corner at x y (microns)
proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# Snap a coordinate to a pitch counted from an origin
proc snap {value pitch {origin 0}} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Overlap area of two boxes {x1 y1 x2 y2} in square microns
proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$w <= 0 || $h <= 0} {
        return 0.0
    }
    return [expr {$w * $h}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Local density of each region: cell area over the region less its macros
# and hard placement blockages. Cells count by their unit (label_units,
# grow_units) before placement and by their position once placed.
proc report_region_density {regions placed} {
    global unit_of
    set blockages {}
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend blockages [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
    set macros {}
    set cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros [inst_box $inst]
        } elseif {[$master getType] eq "CORE"} {
            lappend cells $inst
        }
    }

    puts [format "%-14s %10s %10s %10s %10s %8s" region area_um2 macro_um2 keepout_um2 cells_um2 density]
    foreach {name boxes patterns} $regions {
        set area 0.0
        set macro 0.0
        set keepout 0.0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
            foreach other $macros {
                set macro [expr {$macro + [overlap_area $box $other]}]
            }
            foreach other $blockages {
                set keepout [expr {$keepout + [overlap_area $box $other]}]
            }
        }
        set used 0.0
        foreach inst $cells {
            if {$placed} {
                lassign [inst_box $inst] x1 y1 x2 y2
                set x [expr {($x1 + $x2) / 2}]
                set y [expr {($y1 + $y2) / 2}]
                foreach box $boxes {
                    lassign $box bx1 by1 bx2 by2
                    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
                        set used [expr {$used + [inst_area $inst]}]
                        break
                    }
                }
            } elseif {[info exists unit_of($inst)]} {
                foreach pattern $patterns {
                    if {[string match $pattern $unit_of($inst)]} {
                        set used [expr {$used + [inst_area $inst]}]
                        break
                    }
                }
            }
        }
        set free [expr {$area - $macro - $keepout}]
        set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        puts [format "%-14s %10.0f %10.0f %10.0f %10.0f %7.1f%%" $name $area $macro $keepout $used $density]
    }
}

# Unit of every cell: the region of the first rule whose pattern matches,
# else the first component of a hierarchical name, else none yet.
proc label_units {rules} {
    global unit_of
    array unset unit_of
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [inst_name $inst]
        foreach {pattern unit} $rules {
            if {[string match $pattern $name]} {
                set unit_of($inst) $unit
                break
            }
        }
        if {![info exists unit_of($inst)] && [string first . $name] > 0} {
            set unit_of($inst) [lindex [split $name .] 0]
        }
    }
}

# Give the numbered gates of synthesis the unit of their neighbours. A gate
# joins a unit when every neighbour that has a unit, over nets of at most
# max_fanout pins, is of that unit. Each pass grows the units by about one
# logic level.
proc grow_units {passes max_fanout} {
    global unit_of
    set open {}
    foreach inst [[block] getInsts] {
        if {![info exists unit_of($inst)] && ![[$inst getMaster] isBlock]} {
            lappend open $inst
        }
    }
    for {set pass 0} {$pass < $passes && [llength $open]} {incr pass} {
        set left {}
        set joined 0
        foreach inst $open {
            set found {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set iterms [$net getITerms]
                if {[llength $iterms] > $max_fanout} {
                    continue
                }
                foreach other $iterms {
                    set neighbour [$other getInst]
                    if {[info exists unit_of($neighbour)]} {
                        dict set found $unit_of($neighbour) 1
                    }
                }
            }
            if {[dict size $found] == 1} {
                set unit_of($inst) [lindex [dict keys $found] 0]
                incr joined
            } else {
                lappend left $inst
            }
        }
        set open $left
        if {$joined == 0} {
            break
        }
    }
    puts "units grown in $pass passes, [llength $open] gates of no unit"
}
