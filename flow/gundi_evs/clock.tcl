# ============================================================================
# clock.tcl   Clock trees and post-tree repair of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 4_place

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------
# The SRAM clock pins of each group clock move onto a net of their own,
# behind one buffer at the group clock mux. The tree builder does not
# balance that net against the registers, so the SRAMs are clocked ahead
# of their data registers by about the register tree latency (planned
# 1 ns), which gives the read path its margin and covers the SRAM input
# hold.
foreach mux [insts_named gen_group_clock*.u_mux_sched.u_cell] {
    set group [regsub {.*gen_group_clock\[(\d)\].*} [inst_name $mux] {\1}]
    set net [[$mux findITerm X] getNet]
    set sram_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_pins [get_full_name [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                -filter "lib_pin_name == [[$iterm getMTerm] getName]"]]
        }
    }
    if {[llength $sram_pins]} {
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $sram_pins] \
            -buffer_name sram_clock_buffer_$group -net_name sram_clock_$group
        puts "group $group: [llength $sram_pins] SRAM clock pins ahead of the tree"
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty limits the fanout to 8, clock nets included, so leaves are
# clustered by 8.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
detailed_placement

# Port budgets follow the tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $::flow_sdc
estimate_parasitics -placement

stage_report clock_skew {
    report_clock_skew
    report_clock_latency -include_internal_latency
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SRAM inputs need a hold margin beyond the registers' own.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
stage_report clock_timing {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
}

stage_save 5_clock
