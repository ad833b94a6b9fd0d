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
# SIM overrides the command that the make include gives.
proc make_value {file name} {
    set values {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([A-Z_]+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
            dict set values $key $value
        }
    }
    close $handle
    if {![dict exists $values $name]} {
        return ""
    }
    set value [dict get $values $name]
    while {[regexp {\$\(([A-Z_]+)\)} $value -> inner]} {
        if {![dict exists $values $inner]} {
            return ""
        }
        regsub {\$\([A-Z_]+\)} $value [dict get $values $inner] value
    }
    return $value
}

if {[info exists ::env(SIM)] && $::env(SIM) ne ""} {
    set sim $::env(SIM)
} else {
    set sim [make_value [file join $repo tools tools.mk] RUN_SIM]
}
if {$sim eq "" || [auto_execok [lindex $sim 0]] eq ""} {
    fail "simulator command '$sim' not found"
}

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
# The kit's flops update Q in zero time, and a flop behind more clock
# buffers would then take its neighbour's new value. A copy of the models
# gives every flop output 50 ps so that each chain shifts one bit an edge.
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_models [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v]
set primitives  [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]
set sram_dir    [file join $kit sg13g2_sram verilog]
foreach file [list $cell_models $primitives] {
    if {![file readable $file]} {
        fail "kit model $file not readable"
    }
}

file mkdir $work_dir
set handle [open $cell_models]
set models [read $handle]
close $handle

set delayed 0
set patched {}
set module ""
foreach line [split $models \n] {
    regexp {^module\s+(\w+)} $line -> module
    if {[string match sg13g2_*df* $module]
        && [regsub {^(\s*)buf\s*\((Q|Q_N)\s*,} $line {\1buf #(0.05) (\2,} line]} {
        incr delayed
    }
    lappend patched $line
}
if {$delayed == 0} {
    fail "no flop output found in $cell_models"
}
set delayed_models [file join $work_dir sg13g2_stdcell_delayed.v]
set handle [open $delayed_models w]
puts -nonewline $handle [join $patched \n]
close $handle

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
