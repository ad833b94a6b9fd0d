# ============================================================================
# pins.tcl   Port placement of gundi_evs by interface and edge
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 2_pdn
source [stage_path 1_floorplan_values tcl]

# ----------------------------------------------------------------------------
# Edge helpers
# ----------------------------------------------------------------------------
# Pins on the west edge and on the notch's west inner edge use Metal3 and
# lie on its 0.42 um tracks. Pins on the south edge and on the notch's
# south inner edge use Metal2 on its 0.48 um tracks. Each pin sits just
# inside the edge, which for the two notch edges is not the box of the die.
set pin_depth 0.36

proc place_column {ports x y pitch} {
    foreach port $ports {
        set track [expr {0.42 * round($y / 0.42)}]
        place_pin -pin_name $port -layer Metal3 -location [list $x $track]
        set y [expr {$y + $pitch}]
    }
    return $y
}

proc place_row {ports x y pitch} {
    foreach port $ports {
        set track [expr {0.48 * round($x / 0.48)}]
        place_pin -pin_name $port -layer Metal2 -location [list $track $y]
        set x [expr {$x + $pitch}]
    }
    return $x
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits $name\[$bit\]
    }
    return $bits
}

proc add_ports {prefix} {
    return [concat ${prefix}_valid ${prefix}_ready \
        [bus ${prefix}_type 0 1] [bus ${prefix}_group 0 3] \
        [bus ${prefix}_tag 0 31] [bus ${prefix}_word 0 63]]
}

# ----------------------------------------------------------------------------
# West edge: dispatch and release, core 0 at the south
# ----------------------------------------------------------------------------
# Each core owns one sixteenth of the core height. Its 100 pins are spread
# at three tracks in the middle of that stretch, level with its port
# registers and with queue SRAM core/2.
set core_height [expr {$core_y2 - $core_y1}]
set west_pitch  1.26
for {set core 0} {$core < 16} {incr core} {
    set ports [concat rel_valid\[$core\] rel_ready\[$core\] disp_valid\[$core\] disp_ready\[$core\] \
        [bus disp_data [expr {96 * $core}] [expr {96 * $core + 95}]]]
    set span   [expr {[llength $ports] * $west_pitch}]
    set centre [expr {$core_y1 + ($core + 0.5) * $core_height / 16}]
    place_column $ports $pin_depth [expr {$centre - $span / 2}] $west_pitch
}

# ----------------------------------------------------------------------------
# Notch edges: add-work ports, next to the inner corner
# ----------------------------------------------------------------------------
# The interconnect pins stand at every second Metal2 track, so that all of
# them lie over the open width under the corner and none over the top row
# of SRAMs. The packet input pins start clear of the corner's crowding.
place_column [add_ports add_pkt] [expr {$die_nx - $pin_depth}] [expr {$die_ny + 40}] 1.26
place_row    [add_ports add_noc] [expr {$die_nx + 5}] [expr {$die_ny - $pin_depth}] 0.96

# ----------------------------------------------------------------------------
# South edge: test, clocks and resets, AHB-Lite
# ----------------------------------------------------------------------------
# The first slice row stands on the south edge of the core, so the south
# pins sit under the queue column, whose south end holds the fabric
# interface: test pins to the west, then clocks and resets, then AHB-Lite.
set south_pitch 1.92
set test_ports [concat [bus scan_in 0 15] [bus scan_out 0 15] scan_en test_mode test_shift]
set clock_ports {test_clk test_rst_n sched_clk sched_rst_n fabric_clk fabric_rst_n}
set ahb_ports [concat ahb_hsel [bus ahb_haddr 0 11] [bus ahb_htrans 0 1] ahb_hwrite \
    [bus ahb_hsize 0 2] [bus ahb_hburst 0 2] [bus ahb_hprot 0 3] [bus ahb_hwdata 0 31] \
    ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31]]

set gap        20.0
set clock_span [expr {4 * $south_pitch * [llength $clock_ports]}]
set south_span [expr {([llength $test_ports] + [llength $ahb_ports]) * $south_pitch + $clock_span + 2 * $gap}]
set test_x     [expr {($strip_x2 + $column_x2 - $south_span) / 2}]
set clock_x    [expr {[place_row $test_ports $test_x $pin_depth $south_pitch] + $gap}]
set ahb_x      [expr {[place_row $clock_ports $clock_x $pin_depth [expr {4 * $south_pitch}]] + $gap}]
place_row $ahb_ports $ahb_x $pin_depth $south_pitch

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

stage_save 3_pins
