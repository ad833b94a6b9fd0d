# ============================================================================
# thin_grid.tcl   Routed database with most TopMetal2 straps removed
# ============================================================================

# Keeps only the TopMetal2 straps that carry a supply tap and removes the
# others with their TopVia2 cuts, so the TopMetal1 straps carry the
# current from the south and east edges alone. With TM1_KEEP set to N,
# only every Nth TopMetal1 strap stays, and the others go with every cut
# inside them, the stacks down to the rails included. TM1_WIDTH narrows
# every TopMetal1 strap about its centre line to that width in um.
foreach name {SOURCE_DB OUT_DIR CONFIG} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set channel [open $::env(CONFIG)]
set text [read $channel]
close $channel

proc inside {box x y} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc top_layer_of {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [[$via getTopLayer] getName]
}

# Cuts of a net whose centre lies in one of the removed straps, optionally
# only those whose top layer is the given one
proc remove_cuts {net removed {top_layer ""}} {
    set cuts 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || ($top_layer ne "" && [top_layer_of $sbox] ne $top_layer)} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach strap $removed {
                lassign $strap x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    odb::dbSBox_destroy $sbox
                    incr cuts
                    break
                }
            }
        }
    }
    return $cuts
}

foreach net_name {VDD VSS} {
    if {![regexp -line "^\\s*sources\\.$net_name\\s*=\\s*(\\\[.*\\\])\\s*$" $text -> list_text]} {
        error "no sources.$net_name in $::env(CONFIG)"
    }
    set taps {}
    foreach {all layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list_text] {
        lappend taps [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
    }

    set net [$block findNet $net_name]
    set removed {}
    set kept 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set tapped 0
            foreach tap $taps {
                if {[inside $sbox {*}$tap]} {
                    set tapped 1
                }
            }
            if {$tapped} {
                incr kept
            } else {
                lappend removed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                odb::dbSBox_destroy $sbox
            }
        }
    }

    set cuts [remove_cuts $net $removed TopMetal2]
    puts "$net_name: kept $kept TopMetal2 straps, removed [llength $removed] and $cuts TopVia2 cuts"

    set keep_every [expr {[info exists ::env(TM1_KEEP)] ? $::env(TM1_KEEP) : 1}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$sbox xMin] $sbox]
            }
        }
    }
    if {[info exists ::env(TM1_WIDTH)]} {
        set width [expr {round($::env(TM1_WIDTH) * $scale)}]
        set narrowed {}
        foreach entry $straps {
            set sbox [lindex $entry 1]
            set swire [$sbox getSWire]
            set layer [$sbox getTechLayer]
            set shape [$sbox getWireShapeType]
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y1 [$sbox yMin]
            set y2 [$sbox yMax]
            odb::dbSBox_destroy $sbox
            set box [odb::dbSBox_create $swire $layer [expr {$x - $width / 2}] $y1 [expr {$x + $width / 2}] $y2 $shape]
            lappend narrowed [list [$box xMin] $box]
        }
        set straps $narrowed
        puts "$net_name: [llength $straps] TopMetal1 straps narrowed to $::env(TM1_WIDTH) um"
    }

    set removed {}
    set index 0
    foreach entry [lsort -integer -index 0 $straps] {
        set sbox [lindex $entry 1]
        if {[incr index] % $keep_every != 1 && $keep_every > 1} {
            lappend removed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            odb::dbSBox_destroy $sbox
        }
    }
    set cuts [remove_cuts $net $removed]
    puts "$net_name: kept [expr {[llength $straps] - [llength $removed]}] of [llength $straps] TopMetal1 straps, removed $cuts cuts under them"
}

file mkdir $::env(OUT_DIR)
write_db [file join $::env(OUT_DIR) 6_route.odb]
