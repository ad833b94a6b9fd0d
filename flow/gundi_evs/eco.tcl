# ============================================================================
# eco.tcl   One ECO round on the routed gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_dir flow lib wires.tcl]
source [file join $project_dir flow lib extract.tcl]

load_stage 6_route 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The round times the routed stage on its own extraction. The build passes
# the options under which extraction keeps its result over a route that
# still holds shorts or opens.
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
lassign [extract_corners [file join $::env(BUILD_DIR) eco_parasitics] 6_route $extract_options] \
    typ_spef slow_spef fast_spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

proc eco_report {name} {
    stage_report $name {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        foreach corner {slow fast} {
            report_checks -path_delay max -scene $corner -group_path_count 1 -format end
            report_checks -path_delay min -scene $corner -group_path_count 1 -format end
        }
        report_check_types -max_slew -max_capacitance -violators
    }
}
eco_report eco_timing_before

# ----------------------------------------------------------------------------
# Steps of both passes
# ----------------------------------------------------------------------------
# Hold at the SRAM clock pins gets 0.1 ns more, since their clocks run
# ahead of the registers by plan. Options go to repair_timing as given.
proc repair_hold {options} {
    set macros [get_cells * -filter "ref_name =~ RM_IHPSG13_*"]
    set sram_clock_pins [concat \
        [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"] \
        [get_pins -of_objects $macros -filter "lib_pin_name == B_CLK"]]
    set_clock_uncertainty -hold 0.1 $sram_clock_pins
    repair_timing -hold {*}$options
    unset_clock_uncertainty -hold $sram_clock_pins
}

# Cells that stay in place are locked while the new ones are legalized.
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc legalize_new_cells {unchanged} {
    foreach inst $unchanged {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $unchanged {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# As in the route stage, the build may give the router an end time.
set route_limit {}
if {[info exists ::env(ROUTE_DEADLINE)]} {
    set route_limit [list -droute_time_limit [expr {max(600, $::env(ROUTE_DEADLINE) - [clock seconds])}]]
}
set drc_report [file join $::env(BUILD_DIR) reports eco_drc.rpt]

# Rerouted nets can break the antenna rule again, so diodes go in and the
# router runs once more, at most three times.
proc route_changes {} {
    detailed_route -output_drc $::drc_report {*}$::route_limit
    set rounds 0
    while {[check_antennas] > 0 && $rounds < 3} {
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_route -output_drc $::drc_report {*}$::route_limit
        incr rounds
    }
    puts "antenna rounds after the ECO route: $rounds"
    puts "wires removed from nets that miss their driver: [drop_unreachable_wires]"
}

# ----------------------------------------------------------------------------
# First pass: repairs on the routed stage's wires
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# The hold cells of the clock and route stages were sized on estimated
# wires with margins for them, and they add up to more than the routed
# wires need (4,278 cells, 2.4% of the cell area, on the fourth routing
# run, against 932 in a trial that took them out and repaired hold again at
# a margin of 0.02 ns). They are taken out here, and hold is repaired again
# once the setup repair is done.
set hold_cells {}
foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
puts "hold cells taken out: [llength $hold_cells]"
if {[llength $hold_cells]} {
    unset_dont_touch $hold_cells
    remove_buffers {*}$hold_cells
}

set unchanged [placed_cells]

# Repairs as in the clock stage
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
} else {
    repair_design
    repair_close_reachable
    repair_timing -setup
    # In the shift mode the AHB ports are timed against shift_clk0 from the
    # mean arrival of all its registers, which the fabric interface's
    # registers precede by about 0.3 ns, so their output hold fails there
    # alone. The round adds that budget to the capture mode's.
    evs_port_delays shift_clk0 4.5 [get_ports ahb_*] -add_delay
    set_false_path -hold -from [get_ports test_mode]
    set_false_path -hold -from [get_cells u_test.shift_sel*]
    repair_hold {-hold_margin 0.03}
}

legalize_new_cells $unchanged
global_route -end_incremental
route_changes

# ----------------------------------------------------------------------------
# Further passes: repairs on the wires of the pass before
# ----------------------------------------------------------------------------
# The first pass repairs on the wires of the routed stage, and its own
# route moves neighbouring wires and clock branches. On the fourth routing
# run that left one shift-mode hold path at -0.024 ns that the first pass
# had seen met, so the round extracts its own route and repairs again. Only
# ends that now miss hold are padded, to 0.03 ns past the limit. With the
# first pass's margin of 0.03 ns the pass also padded the hundreds of ends
# that the reroute had moved slightly under it (977 cells in a trial),
# which would take the hold cells over 2% of the cell area.
#
# The second pass's own route can move a path again: on the sixth routing
# run it repaired setup to +0.02 ns on estimated wires, and its route left
# a clock gate's enable at -0.05 ns. So each pass's route is extracted in
# turn, and a further pass repairs while setup or hold misses there, up to
# the fourth pass. In these passes only a few ends miss, by little, and
# the repair's default price of area against slack took back the buffer
# that such an end needed (a weak gate before a long wire on the sixth
# routing run), so the price is set to count area for less.
proc worst_slacks {} {
    return [list [worst_slack -max] [worst_slack -min]]
}

repair_area_price 10
set last_pass 4
for {set pass 2} {$pass <= $last_pass} {incr pass} {
    set name [expr {$pass == 2 ? "7_eco_first" : "7_eco_pass[expr {$pass - 1}]"}]
    lassign [extract_corners [file join $::env(BUILD_DIR) eco_parasitics] $name $extract_options] \
        typ_spef slow_spef fast_spef
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    eco_report [expr {$pass == 2 ? "eco_timing_first" : "eco_timing_pass[expr {$pass - 1}]"}]
    lassign [worst_slacks] setup hold
    puts [format "ECO pass %d starts at setup %.3f ns, hold %.3f ns" $pass $setup $hold]
    if {$pass > 2 && $setup >= 0 && $hold >= 0} {
        break
    }

    global_route -start_incremental
    set unchanged [placed_cells]
    repair_design
    repair_timing -setup -setup_margin 0.02
    repair_hold [list -hold_margin 0 {*}[hold_beyond_options 0.03]]
    legalize_new_cells $unchanged
    global_route -end_incremental
    route_changes
}
puts "ECO passes: [expr {min($pass, $last_pass + 1) - 1}]"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# Cut layers at the notch
# The floorplan starts the notch obstructions 0.21 um beyond the die edge,
# so that pins ending on the edge do not touch them. Cut layers carry no
# pins, but a cut in that gap keeps only the router's spacing to the
# obstruction, and sign-off measures its spacing to the die edge itself (on
# the seventh routing run, ten Via3 and Via4 cuts on the packet add pins
# stood 0.27 um from the edge against 0.29). The cut obstructions are
# therefore laid from the edge, and the next router call mends such cuts.
set die_box  [[block] getDieArea]
set corner   {}
foreach point [[[block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
        set corner $point
    }
}
if {[llength $corner] != 2} {
    error "die outline has no inner corner"
}
lassign $corner corner_x corner_y
set laid 0
foreach obstruction [[block] getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        continue
    }
    if {[$box xMax] != [$die_box xMax] || [$box yMax] != [$die_box yMax] ||
        [$box xMin] <= $corner_x || [$box yMin] <= $corner_y} {
        continue
    }
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create [block] $layer $corner_x $corner_y [$die_box xMax] [$die_box yMax]
    incr laid
}
if {$laid == 0} {
    error "no cut obstruction over the notch"
}
puts "cut obstructions laid from the notch edge: $laid"

# A further call of the router goes on from the wires of the last one and
# can mend a short that the last one left. Nets still shorted after it are
# routed afresh.
detailed_route -output_drc $drc_report {*}$route_limit
set shorted [shorted_nets $drc_report]
puts "shorted nets routed afresh: [llength $shorted] [lrange $shorted 0 9]"
if {[llength $shorted]} {
    destroy_wires $shorted
    detailed_route -output_drc $drc_report {*}$route_limit
}
puts "wires removed from nets that miss their driver: [drop_unreachable_wires]"

stage_save 7_eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas
stage_hook ROUTE_CHECK_TCL
lassign [extract_corners [file join $::env(BUILD_DIR) eco_parasitics] 7_eco $extract_options] \
    typ_spef slow_spef fast_spef
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
eco_report eco_timing_after
