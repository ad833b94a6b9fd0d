# ============================================================================
# pdn.tcl   Power grid and supply taps of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 1_floorplan
source [stage_path 1_floorplan_values tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The SRAM periphery (VDD!) and array (VDDARRAY!) run from the one core
# supply.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on Metal1, straps on TopMetal1 (vertical) and TopMetal2
# (horizontal). Metal2 to Metal5 stay free for signals apart from the via
# stacks down to the rails.
#
# Both strap layers are 12 um wide, so that each covers 53% of the core.
# The drop rises steadily from the taps on the south and east edges to the
# north-west arm, so most of it lies in the straps. On the fifth routing
# run's final stage, the drop at 1.25 times the workload falls from 1.94%
# to 1.48% of the supply when the straps of 6 and 8 um are widened to 12 um
# (run record Routing). The offset places the centre line, so each strap stays
# where the narrower one stood, and the via stacks down to the rails, and
# with them the routing below TopMetal1, stay where they were.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 12.0 -pitch 45.6 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 45.6 -offset 10.0

# Each rail stack has two cuts a level. Stacks as wide as the strap closed
# 12 Metal2 and Metal4 tracks under every strap, a quarter of the vertical
# routing, while a rail's share of the current needs only a few cuts.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM supply pins are Metal4 stripes across the short side. Horizontal
# Metal5 straps over the pins cross them and reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} \
    -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# Five taps per rail on TopMetal2: three on the lowest strap of the rail,
# at 1/6, 1/2 and 5/6 of the width, and two at the east end of the straps
# nearest 1/4 and 3/4 of the east edge (below the notch).
proc tm2_straps {net_name} {
    set straps {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            lappend straps [list [to_um [$sbox xMin]] [to_um [$sbox yMin]] \
                                 [to_um [$sbox xMax]] [to_um [$sbox yMax]]]
        }
    }
    return $straps
}

set taps {}
foreach net {VDD VSS} {
    set straps [tm2_straps $net]
    if {![llength $straps]} {
        error "$net has no TopMetal2 strap"
    }

    set lowest [lindex [lsort -real -index 1 $straps] 0]
    lassign $lowest x1 y1 x2 y2
    foreach share {0.1667 0.5 0.8333} {
        set x [expr {min(max($die_x2 * $share, $x1 + 5), $x2 - 5)}]
        lappend taps $net [format %.2f $x] [format %.2f [expr {($y1 + $y2) / 2}]]
    }

    set east_end [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
    foreach share {0.25 0.75} {
        set target [expr {$die_ny * $share}]
        set best {}
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x2 < $east_end - 1} {
                continue
            }
            set distance [expr {abs(($y1 + $y2) / 2 - $target)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $strap]
            }
        }
        if {$best eq {}} {
            error "$net has no TopMetal2 strap at the east edge"
        }
        lassign [lindex $best 1] x1 y1 x2 y2
        lappend taps $net [format %.2f [expr {$x2 - 5}]] [format %.2f [expr {($y1 + $y2) / 2}]]
    }
}

# Tap table, and the sources in the form of the sign-off [power] table
set channel [open [stage_path power_taps toml] w]
puts [format "%-4s %10s %10s" net x_um y_um]
foreach net {VDD VSS} {
    set points {}
    foreach {tap_net x y} $taps {
        if {$tap_net eq $net} {
            puts [format "%-4s %10s %10s" $net $x $y]
            lappend points "\[\"TopMetal2\", $x, $y\]"
        }
    }
    puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel

stage_save 2_pdn
