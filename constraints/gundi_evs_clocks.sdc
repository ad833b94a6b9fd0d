# ============================================================================
# gundi_evs_clocks.sdc   Clocks, uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Port clocks
# ----------------------------------------------------------------------------
create_clock -name sched_clk  -period 7.8125 [get_ports sched_clk]
create_clock -name fabric_clk -period 10.0   [get_ports fabric_clk]
create_clock -name test_clk   -period 10.0   [get_ports test_clk]

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
# Group clock muxes, one per scan group and domain
set group_muxes {}
foreach cell [get_cells *.u_mux_sched.u_cell] {
    if {![regexp {gen_group_clock\[(\d)\]} [get_full_name $cell] -> group]} {
        error "clock mux [get_full_name $cell] has no group index"
    }
    dict set group_muxes $group $cell
}
foreach group {0 1 2 3} {
    if {![dict exists $group_muxes $group]} {
        error "no clock mux for scan group $group"
    }
}

# The shift clock of group g is the output of divider register
# u_test.shift_clk[g], which drives input A1 of both clock muxes of the
# group, through buffers once the layout has repaired the net. It is
# defined on the register itself, so that a buffer that the layout puts
# ahead of one mux only still carries it. The tree builder fails on
# generated clocks at a divider output, so the layout flow creates them
# only once the tree is built (evs_flow_clocks is 0 before that).
if {![info exists evs_flow_clocks] || $evs_flow_clocks} {
    foreach group {0 1 2 3} {
        set divider [get_pins -of_objects [get_cells u_test.shift_clk?${group}?*] -filter "lib_pin_name == Q"]
        if {[llength $divider] != 1} {
            error "shift clock $group has [llength $divider] divider outputs"
        }

        # Divided by four from test_clk; group g rises on rising edge 2g+1,
        # 10 ns after group g-1, and keeps a 50% duty cycle.
        set first [expr {2 * $group + 1}]
        create_generated_clock -name shift_clk$group \
            -source [get_ports test_clk] -master_clock test_clk \
            -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] $divider
    }
}

# Select pins of all eight group clock muxes, for the case analysis of
# each mode
set group_mux_selects [get_pins -of_objects [get_cells *.u_mux_*.u_cell] -filter "lib_pin_name == S"]
if {[llength $group_mux_selects] != 8} {
    error "expected 8 group clock muxes, found [llength $group_mux_selects]"
}

# Output of the select register itself, which also holds the SRAM enables
# off in the shift mode
set shift_select [get_pins -of_objects [get_cells u_test.shift_sel*] -filter "lib_pin_name == Q"]
if {[llength $shift_select] != 1} {
    error "expected one shift select register output, found [llength $shift_select]"
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
