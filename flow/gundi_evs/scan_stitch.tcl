# ============================================================================
# scan_stitch.tcl   Stitch sixteen scan chains by location
# ============================================================================

set block [ord::get_db_block]

set chains_per_group 4
set band_height      [expr {20 * [$block getDbUnitsPerMicron]}]

source [file join [file dirname [info script]] .. .. scripts scan_common.tcl]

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
    foreach item [lsort -integer -stable -index 0 $sorted] {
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
