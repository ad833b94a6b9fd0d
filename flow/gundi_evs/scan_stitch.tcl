# ============================================================================
# scan_stitch.tcl   Stitch sixteen scan chains by location
# ============================================================================

set block [ord::get_db_block]

set chains_per_group 4
set band_height      [expr {20 * [$block getDbUnitsPerMicron]}]

source [file join [file dirname [info script]] .. .. scripts scan_common.tcl]

# ----------------------------------------------------------------------------
# Balance the groups
# ----------------------------------------------------------------------------
# The RTL puts whole units on one group clock, so the groups differ by
# hundreds of flops. Flops of a full group that lie nearest an emptier
# group are moved onto that group's clock net of the same domain until each
# group holds a quarter of the scan flops. Both nets carry the same clock in
# the functional and capture modes, so only the shift clock of a moved flop
# changes.
set mux_net_of {}
foreach inst [$block getInsts] {
    if {[regexp {gen_group_clock\\?\[(\d)\\?\]\.u_mux_(sched|fabric)} [$inst getName] -> group domain]} {
        dict set mux_net_of $domain $group [[$inst findITerm X] getNet]
    }
}
foreach domain {sched fabric} {
    for {set group 0} {$group < 4} {incr group} {
        if {![dict exists $mux_net_of $domain $group]} {
            error "scan_stitch: no $domain clock mux for group $group"
        }
    }
}

proc scan_unit_of {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match sg13g2_sdf* $master]} {
        return [list $iterm 1 $x $y]
    }
    if {[string match sg13g2_*lgcp_* $master]} {
        set count 0
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                incr count
            }
        }
        return [list $iterm $count $x $y]
    }
    return {}
}

set count_of  {0 0 1 0 2 0 3 0}
set sum_x     {0 0 1 0 2 0 3 0}
set sum_y     {0 0 1 0 2 0 3 0}
set units_of  {}
dict for {domain nets} $mux_net_of {
    dict for {group net} $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set unit [scan_unit_of $iterm]
            if {$unit eq ""} {
                continue
            }
            lassign $unit iterm count x y
            dict lappend units_of $group [list $iterm $count $x $y $domain]
            dict incr count_of $group $count
            dict set sum_x $group [expr {[dict get $sum_x $group] + $count * $x}]
            dict set sum_y $group [expr {[dict get $sum_y $group] + $count * $y}]
        }
    }
}

# A register that drives an SRAM pin stays on its SRAM's group clock, so
# that the SRAM's own spine and the register share one mux.
proc scan_unit_feeds_sram {iterm} {
    set inst  [$iterm getInst]
    set flops [list $inst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set flops {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            lappend flops [$load getInst]
        }
    }
    foreach flop $flops {
        foreach output [$flop getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$output getNet] getITerms] {
                if {[[[$sink getInst] getMaster] isBlock]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set total  [expr {[dict get $count_of 0] + [dict get $count_of 1] + [dict get $count_of 2] + [dict get $count_of 3]}]
set target [expr {$total / 4}]
set moved  0
for {set round 0} {$round < 64} {incr round} {
    set order [lsort -integer -stride 2 -index 1 $count_of]
    set small [lindex $order 0]
    set large [lindex $order end-1]
    set surplus [expr {[dict get $count_of $large] - $target - 1}]
    set deficit [expr {$target - [dict get $count_of $small]}]
    set need    [expr {min($surplus, $deficit)}]
    if {$need <= 0} {
        break
    }
    set weight [expr {max(1, [dict get $count_of $small])}]
    set cx [expr {[dict get $sum_x $small] / $weight}]
    set cy [expr {[dict get $sum_y $small] / $weight}]
    set ranked {}
    foreach unit [dict get $units_of $large] {
        lassign $unit iterm count x y domain
        lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $unit]
    }
    set kept {}
    foreach item [lsort -real -index 0 $ranked] {
        set unit [lindex $item 1]
        lassign $unit iterm count x y domain
        if {$need > 0 && $count <= $need && ![scan_unit_feeds_sram $iterm]} {
            $iterm disconnect
            $iterm connect [dict get $mux_net_of $domain $small]
            dict incr count_of $large [expr {-$count}]
            dict incr count_of $small $count
            dict lappend units_of $small $unit
            set need [expr {$need - $count}]
            incr moved $count
        } else {
            lappend kept $unit
        }
    }
    dict set units_of $large $kept
}
puts "scan_stitch: $moved flops moved between groups, counts $count_of"

# ----------------------------------------------------------------------------
# Collect scan flops by group
# ----------------------------------------------------------------------------
set flops_of {0 {} 1 {} 2 {} 3 {}}
set unplaced 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set group [scan_group_of [$inst findITerm CLK]]
    if {$group < 0} {
        error "scan_stitch: no group clock reaches [$inst getName]"
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops_of $group [list $inst $x $y]
}
if {$unplaced > 0} {
    error "scan_stitch: $unplaced scan flops are not placed"
}

# ----------------------------------------------------------------------------
# Order each group as a serpentine over horizontal bands
# ----------------------------------------------------------------------------
proc scan_serpentine {flops band_height} {
    set banded {}
    set sorted {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        set key  [expr {($band % 2) == 0 ? $x : -$x}]
        lappend banded [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $banded] {
        lappend sorted $item
    }
    foreach item [lsort -integer -index 0 $sorted] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report {}
for {set group 0} {$group < 4} {incr group} {
    set ordered [scan_serpentine [dict get $flops_of $group] $band_height]
    set count   [llength $ordered]
    set start   0
    for {set part 0} {$part < $chains_per_group} {incr part} {
        set chain  [expr {$group * $chains_per_group + $part}]
        set length [expr {($count - $start) / ($chains_per_group - $part)}]
        set cells  [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        if {[scan_is_sync_first [lindex $cells end]]} {
            set last [lindex $cells end]
            set cells [lreplace $cells end end]
            set cells [linsert $cells end-1 $last]
        }

        set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous    $scan_in_net
        foreach inst $cells {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The output port leaves its tie cell for the last flop of the chain.
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set tie_net  [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1 && [$tie_net getBTermCount] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
        lappend report [list $chain $group $length]
    }
}

foreach line $report {
    lassign $line chain group length
    puts [format "scan_stitch: chain %2d  group %d  length %5d" $chain $group $length]
}
