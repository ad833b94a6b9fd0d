# ============================================================================
# clock.tcl   Clock trees and post-tree repair of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $project_dir flow lib clocks.tcl]

load_stage 4_place

# ----------------------------------------------------------------------------
# SRAM clock pins off the register tree
# ----------------------------------------------------------------------------
# The tree builder would balance the SRAMs against the registers. Their
# clock pins are taken off the group clock nets here and get their own
# buffers after the tree, so they are clocked ahead of their data
# registers as planned.
set sram_pins_of {}
foreach mux [insts_named gen_group_clock*.u_mux_sched.u_cell] {
    set group [regsub {.*gen_group_clock\[(\d)\].*} [inst_name $mux] {\1}]
    set pins {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    dict set sram_pins_of $group [list $mux $pins]
    puts "group $group: [llength $pins] SRAM clock pins held off the tree"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty limits the fanout to 8, clock nets included, so leaves are
# clustered by 8. The group clock muxes keep their names for the SDC, so
# no gate of the clock network is copied.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.15 -apply_ndr root_only -no_gate_clones

# ----------------------------------------------------------------------------
# SRAM clock spines
# ----------------------------------------------------------------------------
# From each group clock mux a spine of repeaters runs past the SRAMs of a
# slice or of one end of the queue column, and each SRAM takes its clock
# from a tap buffer at its pins.
set spine_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master   [[ord::get_db] findMaster sg13g2_buf_8]
set spine_step   300.0
set tap_offset   10.0
set hand_clock_cells {}

proc sram_clock_buffer {name master input x y} {
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # A net named as its driver stops the netlist readers of sign-off.
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::hand_clock_cells $name
    return $output
}

# The spine starts with a buffer beside the mux, so that the mux drives
# no long wire (with the first repeater a step away it drove 512 fF).
proc sram_clock_spine {name source start stops} {
    lassign $start x y
    set count 0
    set net [sram_clock_buffer ${name}_[incr count] $::spine_master $source $x $y]
    foreach stop $stops {
        lassign $stop stop_x stop_y iterms
        while {abs($stop_x - $x) + abs($stop_y - $y) > $::spine_step} {
            set share [expr {$::spine_step / (abs($stop_x - $x) + abs($stop_y - $y))}]
            set x [expr {$x + ($stop_x - $x) * $share}]
            set y [expr {$y + ($stop_y - $y) * $share}]
            set net [sram_clock_buffer ${name}_[incr count] $::spine_master $net $x $y]
        }
        set tap [sram_clock_buffer ${name}_tap[incr count] $::tap_master $net $stop_x $stop_y]
        foreach iterm $iterms {
            $iterm connect $tap
        }
    }
}

set spines {}
dict for {group entry} $sram_pins_of {
    lassign $entry mux pins
    set source [[$mux findITerm X] getNet]
    lassign [$mux getLocation] mux_x mux_y
    set mux_x [to_um $mux_x]
    set mux_y [to_um $mux_y]

    # Stops by SRAM, spines by slice and by end of the queue column
    set stops_of {}
    foreach iterm $pins {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [to_um $pin_x]
        set pin_y [to_um $pin_y]
        set macro_y [to_um [[$inst getBBox] yMin]]
        set y [expr {$pin_y - $macro_y < 1.0 ? $pin_y - $tap_offset : $pin_y + $tap_offset}]
        if {[regexp {gen_slice\[(\d+)\]} [inst_name $inst] -> slice]} {
            set spine slice$slice
        } else {
            set spine [expr {$pin_y < $mux_y ? "queue_south" : "queue_north"}]
        }
        set key [inst_name $inst]
        if {![dict exists $stops_of $spine $key]} {
            dict set stops_of $spine $key [list $pin_x $y {}]
        }
        set stop [dict get $stops_of $spine $key]
        set iterms [lindex $stop 2]
        lappend iterms $iterm
        dict set stops_of $spine $key [lreplace $stop 2 2 $iterms]
    }

    dict for {spine by_inst} $stops_of {
        set stops {}
        foreach stop [dict values $by_inst] {
            lassign $stop x y
            lappend stops [linsert $stop 0 [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
        }
        set ordered {}
        foreach stop [lsort -real -index 0 $stops] {
            lappend ordered [lrange $stop 1 end]
        }
        set name sram_clock_${group}_$spine
        sram_clock_spine $name $source [list $mux_x $mux_y] $ordered
        set spine_pins {}
        foreach stop $ordered {
            lappend spine_pins {*}[lindex $stop 2]
        }
        lappend spines [list $group $name $spine_pins]
        puts "group $group $spine: [llength $ordered] SRAMs"
    }
}
puts "SRAM clock spines: [llength $hand_clock_cells] buffers"

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------
# In shift mode the sched and fabric muxes of a group carry the same shift
# clock, and registers of all groups meet in the functional mode, so every
# group tree, sched and fabric, is delayed to the latest mean latency of
# the sched groups. Each SRAM spine is then delayed to 1 ns ahead of it.
# All go by the slow corner, with the clocks of the functional
# constraints.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set spine_sinks {}
foreach spine $spines {
    lassign $spine group name pins
    set sinks {}
    foreach iterm $pins {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lappend spine_sinks [list $group $name $sinks]
}
balance_group_clocks "" $spine_sinks

detailed_placement
global_connect
set_dont_touch $hand_clock_cells

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $::flow_sdc
estimate_parasitics -placement

set sram_clock_pins [concat \
    [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"] \
    [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == B_CLK"]]

stage_report clock_skew {
    foreach corner {slow fast} {
        report_clock_skew -scenes $corner
        report_clock_skew -hold -scenes $corner
        report_clock_latency -scenes $corner
    }
    foreach name {gen_slice\[0\].u_slice.u_eva.u_macro gen_slice\[0\].u_slice.u_ctx.u_macro
                  gen_slice\[4\].u_slice.u_evb.u_macro u_queue.gen_sram\[7\].u_sram.u_macro} {
        report_checks -from [get_pins $name/A_CLK] -path_delay max -scene slow -format full_clock_expanded
    }
    report_checks -path_delay max -scene slow -format full_clock_expanded
    report_checks -path_delay max -scene slow -group_path_count 1 -format end
}

stage_save 5_1_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The scan_en paths into the scan flops keep the tree's latency in their
# input delay under a max_delay that ignores clock latency, so they stay
# missed. They would otherwise end the setup repair early for all other ends.
repair_close_reachable
repair_timing -setup -setup_margin 0.05

# Hold repair with 0.1 ns of margin into the SRAMs and 0.05 elsewhere. The
# extra margin stands as hold uncertainty on the SRAM clock pins during the
# repair only.
set cells_before {}
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] 1
}
# test_mode is a constant in every sign-off mode and changes only with the
# clocks stopped. Its removal paths into the shift clocks would otherwise
# get delay cells on the reset trees, which costs the functional recovery.
set_false_path -hold -from [get_ports test_mode]
# The shift select register is constant in every sign-off mode as well, and
# changes only while all four shift clocks are low (the scan shift
# simulation covers the mode change). Its paths into the SRAM enables would
# otherwise take 4 ns of delay cells against the shift clocks.
set_false_path -hold -from [get_cells u_test.shift_sel*]
set_clock_uncertainty -hold 0.1 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins

detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# Hold cells are the cells that the hold repair added.
set hold_count 0
set hold_area  0.0
set cell_area  0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    if {![dict exists $cells_before [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [inst_area $inst]}]
    }
}

stage_report clock_timing {
    puts [format "hold cells %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
        $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {slow fast} {
        report_checks -path_delay max -scene $corner -group_path_count 1 -format end
        report_checks -path_delay min -scene $corner -group_path_count 1 -format end
    }
    report_checks -path_delay min -scene fast -group_path_count 1
    report_clock_skew -scenes slow
    report_clock_latency -scenes slow
    report_clock_latency -scenes fast
}

stage_save 5_clock
