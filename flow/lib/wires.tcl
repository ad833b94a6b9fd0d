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
