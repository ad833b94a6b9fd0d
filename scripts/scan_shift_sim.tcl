#!/usr/bin/env tclsh
# ============================================================================
# scan_shift_sim.tcl   Gate-level scan shift simulation of a stitched netlist
# ============================================================================

set repo [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "SCAN SHIFT FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set netlist ""
set lengths_log ""
set work_dir [file join [pwd] build scan_shift]
set timeout_s 900
set seed 1

for {set i 0} {$i < [llength $argv]} {incr i} {
    set arg [lindex $argv $i]
    switch -- $arg {
        -lengths { set lengths_log [lindex $argv [incr i]] }
        -work    { set work_dir    [file normalize [lindex $argv [incr i]]] }
        -timeout { set timeout_s   [lindex $argv [incr i]] }
        -seed    { set seed        [lindex $argv [incr i]] }
        default {
            if {[string match -* $arg] || $netlist ne ""} {
                fail "unknown argument $arg"
            }
            set netlist [file normalize $arg]
        }
    }
}
if {$netlist eq ""} {
    fail "usage: scan_shift_sim.tcl NETLIST \[-lengths STITCH_LOG\] \[-work DIR\] \[-timeout SECONDS\] \[-seed N\]"
}
if {![file readable $netlist]} {
    fail "netlist $netlist not readable"
}
if {![string is integer -strict $timeout_s] || ![string is integer -strict $seed]} {
    fail "-timeout and -seed take whole numbers"
}

# ----------------------------------------------------------------------------
# Simulator command
# ----------------------------------------------------------------------------
source [file join $repo scripts sim_common.tcl]
set sim [simulator_command $repo]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set handle [open $netlist]
set text [read $handle]
close $handle

if {![regexp {(?n)^\s*module\s+gundi_evs\s*\(} $text]} {
    fail "no module gundi_evs in $netlist"
}
set scan_flops [regexp -all {(?n)^\s*sg13g2_sdfr\w+\s} $text]
if {$scan_flops == 0} {
    fail "no scan flop in $netlist (not swapped?)"
}
for {set group 0} {$group < 4} {incr group} {
    foreach domain {sched fabric} {
        set mux "\\gen_group_clock\[$group\].u_mux_$domain.u_cell"
        if {[string first "$mux " $text] < 0} {
            fail "clock mux $mux not in the netlist"
        }
    }
}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![regexp "\\.(SCD|A)\\(scan_in\\\[$chain\\\]\\)" $text]} {
        fail "scan_in\[$chain\] drives no SCD or buffer pin (not stitched?)"
    }
}
unset text

# Lengths from the stitch report, if one is given
set lengths {}
if {$lengths_log ne ""} {
    if {![file readable $lengths_log]} {
        fail "stitch report $lengths_log not readable"
    }
    set handle [open $lengths_log]
    foreach line [split [read $handle] \n] {
        if {[regexp {scan_stitch: chain\s+(\d+)\s+group\s+\d+\s+length\s+(\d+)} $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $handle
    if {[dict size $lengths] != 16} {
        fail "stitch report $lengths_log lists [dict size $lengths] chains, not 16"
    }
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
lassign [delayed_cell_models $work_dir] delayed_models primitives sram_dir

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
set file_list [file join $work_dir scan_shift.f]
set handle [open $file_list w]
puts $handle "+define+FUNCTIONAL"
puts $handle "+nospecify"
foreach file {
    RM_IHPSG13_1P_core_behavioral_bm_bist.v
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    RM_IHPSG13_1P_512x64_c2_bm_bist.v
    RM_IHPSG13_2P_256x16_c2_bm_bist.v
} {
    puts $handle "-v [file join $sram_dir $file]"
}
puts $handle "-v $primitives"
puts $handle "-v $delayed_models"
puts $handle $netlist
puts $handle [file join $repo tests scan scan_shift_tb.sv]
close $handle

set plusargs [list +seed=$seed +scan_flops=$scan_flops]
if {[dict size $lengths] == 16} {
    set values {}
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend values [dict get $lengths $chain]
    }
    lappend plusargs +lengths=[join $values ,]
}

set log_file [file join $work_dir scan_shift.log]
puts "scan_shift_sim: $netlist, $scan_flops scan flops, log $log_file"
set start [clock seconds]
set status [catch {
    exec timeout $timeout_s {*}$sim -f $file_list {*}$plusargs >& $log_file
} result options]
set elapsed [expr {[clock seconds] - $start}]

set exit_code 0
if {$status != 0} {
    set exit_code 1
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set exit_code [lindex $error_code 2]
    }
}

set handle [open $log_file]
set log [read $handle]
close $handle
foreach line [split $log \n] {
    if {[regexp -nocase {^(window|chain|scan flops)|SCAN SHIFT|error|fatal} $line]} {
        puts $line
    }
}
puts "scan_shift_sim: $elapsed s"

if {$exit_code == 124} {
    fail "simulation timed out after $timeout_s s"
}
if {$exit_code != 0} {
    fail "simulator exited with $exit_code"
}
if {[regexp {SCAN SHIFT FAIL} $log] || ![regexp {SCAN SHIFT PASS} $log]} {
    fail "see $log_file"
}
exit 0
