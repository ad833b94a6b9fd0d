#!/usr/bin/env tclsh
# ============================================================================
# reset_xsim.tcl   Four-state reset simulation of the RTL and a netlist
# ============================================================================

set repo [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "RESET XSIM FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set rtl_dir   [file join $repo rtl]
set netlist   ""
set work_dir  [file join [pwd] build reset_xsim]
set timeout_s 600

for {set i 0} {$i < [llength $argv]} {incr i} {
    set arg [lindex $argv $i]
    switch -- $arg {
        -rtl     { set rtl_dir   [file normalize [lindex $argv [incr i]]] }
        -netlist { set netlist   [file normalize [lindex $argv [incr i]]] }
        -work    { set work_dir  [file normalize [lindex $argv [incr i]]] }
        -timeout { set timeout_s [lindex $argv [incr i]] }
        default  { fail "usage: reset_xsim.tcl \[-rtl DIR\] \[-netlist NETLIST\] \[-work DIR\] \[-timeout SECONDS\]" }
    }
}
if {![string is integer -strict $timeout_s]} {
    fail "-timeout takes a whole number"
}
set rtl_files [lsort [glob -nocomplain -directory $rtl_dir *.v]]
if {[llength $rtl_files] == 0} {
    fail "no RTL in $rtl_dir"
}
if {$netlist ne "" && ![file readable $netlist]} {
    fail "netlist $netlist not readable"
}

# ----------------------------------------------------------------------------
# Simulator command
# ----------------------------------------------------------------------------
source [file join $repo scripts sim_common.tcl]
set sim [simulator_command $repo]

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
lassign [delayed_cell_models $work_dir] delayed_models primitives sram_dir

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
set runs [list rtl $rtl_files]
if {$netlist ne ""} {
    lappend runs netlist [list $netlist]
}

set failed {}
foreach {name design_files} $runs {
    set file_list [file join $work_dir reset_xsim_$name.f]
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
    foreach file $design_files {
        puts $handle $file
    }
    puts $handle [file join $repo tests reset reset_xsim_tb.sv]
    close $handle

    set log_file [file join $work_dir reset_xsim_$name.log]
    puts "reset_xsim: $name run, log $log_file"
    set start [clock seconds]
    set status [catch {
        exec timeout $timeout_s {*}$sim -f $file_list >& $log_file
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
        if {[regexp -nocase {^(from|in|after) |RESET XSIM|error|fatal} $line]} {
            puts "  $line"
        }
    }
    puts "reset_xsim: $name run $elapsed s"

    if {$exit_code == 124} {
        lappend failed "$name timed out after $timeout_s s"
    } elseif {$exit_code != 0} {
        lappend failed "$name simulation exited with $exit_code"
    } elseif {[regexp {RESET XSIM FAIL} $log] || ![regexp {RESET XSIM PASS} $log]} {
        lappend failed "$name, see $log_file"
    }
}

if {[llength $failed] > 0} {
    fail [join $failed "; "]
}
puts "RESET XSIM PASS: [join [dict keys $runs] { and }]"
exit 0
