# ============================================================================
# wires.tcl   Wires that do not reach their net's driver
# ============================================================================

# The router can stop with a net whose wire no longer touches the net's
# driver. Extraction then writes that net with no connections, which the
# timer cannot read, so every timing check of the layout fails. The wire
# is removed, so that the net counts as open, as it is, and the rest of
# the layout can be timed. Returns the names of the nets.
proc drop_unreachable_wires {{limit 200}} {
    set block [ord::get_db_block]
    set dropped {}
    while {1} {
        utl::redirectStringBegin
        set failed [catch {odb::orderWires}]
        set log [utl::redirectStringEnd]
        if {!$failed} {
            break
        }
        if {![regexp {Could not order wires of net (\S+)\. No wire segment is reachable} $log -> name]} {
            error "wire ordering failed: $log"
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || $name in $dropped} {
            error "wire ordering failed on net $name, whose wire cannot be removed"
        }
        odb::dbWire_destroy [$net getWire]
        lappend dropped $name
        if {[llength $dropped] > $limit} {
            error "more than $limit nets have wires that miss their driver"
        }
    }
    return $dropped
}

# Nets that a router's report names in a short with another net. Markers
# against obstructions, such as those between the add pins and the notch,
# are left out, since no wire mends them.
proc shorted_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel

    set names {}
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*Short\M} $marker]} {
            continue
        }
        if {![regexp {srcs:([^\n]*)} $marker -> sources]} {
            error "short without sources in $report: [string range $marker 0 200]"
        }
        set nets [regexp -all -inline {net:(\S+)} $sources]
        if {[llength $nets] == 4} {
            foreach {whole name} $nets {
                lappend names [string map {\\ {}} $name]
            }
        }
    }
    return [lsort -unique $names]
}

# The wires of the named nets are destroyed, so that the next router call
# routes them afresh. Returns the count.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to reroute"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
