# ============================================================================
# gundi_evs_ports.sdc   Drivers, loads and port budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set clock_reset_names {sched_clk fabric_clk test_clk sched_rst_n fabric_rst_n test_rst_n}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_reset_names} {
        lappend data_inputs $port
    }
}

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports $clock_reset_names]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc evs_port_delays {clock budget ports {add {}}} {
    set reference [at_mean_arrival $clock]
    set inputs  [get_ports -quiet -filter "direction == input"  $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget {*}$add $inputs
        set_input_delay {*}$reference -min 0.0     {*}$add $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget {*}$add $outputs
        set_output_delay {*}$reference -min 0.0     {*}$add $outputs
    }
}

# Ports of dispatch core c
proc evs_core_ports {core} {
    set names [list disp_valid\[$core\] disp_ready\[$core\] rel_valid\[$core\] rel_ready\[$core\]]
    for {set bit [expr {96 * $core}]} {$bit < 96 * $core + 96} {incr bit} {
        lappend names disp_data\[$bit\]
    }
    return [get_ports $names]
}

# In the shift mode every register runs on the shift clock of its scan
# group, so each interface takes that clock: ingress and fabric interface
# in group 0, dispatch ports of cores 0 to 7 in group 2, 8 to 15 in group 3.
if {$evs_mode eq "shift"} {
    set add_clock    shift_clk0
    set ahb_clock    shift_clk0
    set low_clock    shift_clk2
    set high_clock   shift_clk3
} else {
    set add_clock    sched_clk
    set ahb_clock    fabric_clk
    set low_clock    sched_clk
    set high_clock   sched_clk
}

# Packet input and interconnect add-work
evs_port_delays $add_clock 3.9 [get_ports {add_pkt_* add_noc_*}]

# Dispatch and release
for {set core 0} {$core < 16} {incr core} {
    evs_port_delays [expr {$core < 8 ? $low_clock : $high_clock}] 3.1 [evs_core_ports $core]
}

# AHB-Lite
evs_port_delays $ahb_clock 4.5 [get_ports ahb_*]

# Test pins
evs_port_delays test_clk 4.0 [get_ports {test_mode test_shift}]
if {$evs_mode eq "shift"} {
    for {set chain 0} {$chain < 16} {incr chain} {
        evs_port_delays shift_clk[expr {$chain / 4}] 4.0 [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
    }
    evs_port_delays shift_clk0 4.0 [get_ports scan_en]
} else {
    # A chain holds scheduler and fabric registers, so its ports and the
    # scan enable are timed against both clocks.
    evs_port_delays sched_clk  4.0 [get_ports scan_*]
    evs_port_delays fabric_clk 4.0 [get_ports scan_*] -add_delay

    # The tester times each scan pin against the clock of the registers it
    # reaches, so a pin's delay on one clock is no transfer to the other
    # clock's registers. Those pairings keep a bound of two scheduler
    # periods, as test_mode has, because the one-period crossing bounds,
    # which ignore the capture tree, would judge the scan enable tree.
    set_max_delay 15.625 -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_*] -to [get_clocks sched_clk]
    set_max_delay 15.625 -ignore_clock_latency -from [get_clocks sched_clk]  -through [get_ports scan_*] -to [get_clocks fabric_clk]
}
