# ============================================================================
# check_handoff_sdc.tcl   Flat constraints read back on the netlist
# ============================================================================

set script_dir  [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]

proc fail {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

foreach name {SDC HANDOFF_NETLIST BUILD_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set sdc_file $::env(SDC)
foreach path [list $sdc_file $::env(HANDOFF_NETLIST)] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# ----------------------------------------------------------------------------
# Flat file
# ----------------------------------------------------------------------------
# A hand-off file must stand alone, so it may source nothing.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set commands {}
foreach line [split $text \n] {
    if {[regexp {^\s*(source|read_sdc|package)\M} $line -> command]} {
        fail "[file tail $sdc_file] runs '$command': [string range $line 0 120]"
    }
    if {[regexp {^([a-z_]+)} $line -> command]} {
        dict incr commands $command
    }
}

# ----------------------------------------------------------------------------
# Netlist of the hand-off
# ----------------------------------------------------------------------------
source [file join $project_dir flow gundi_evs setup.tcl]
load_netlist $::env(HANDOFF_NETLIST)
set cell_count [llength [[ord::get_db_block] getInsts]]
if {$cell_count == 0} {
    fail "$::env(HANDOFF_NETLIST) holds no cells"
}

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------
# An object that the file names and the netlist lacks is only a warning
# of the reader, so every warning fails the check.
with_output_to_variable read_log {
    set read_failed [catch {read_sdc $sdc_file} read_error]
}
puts -nonewline $read_log
if {$read_failed} {
    fail "[file tail $sdc_file] not read: $read_error"
}
set warnings {}
foreach line [split $read_log \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend warnings $line
    }
}
if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings reading [file tail $sdc_file], the first: [lindex $warnings 0]"
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
}
if {[llength $clocks] == 0} {
    fail "[file tail $sdc_file] defines no clock"
}
set counts {}
foreach command {set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path} {
    lappend counts "$command [expr {[dict exists $commands $command] ? [dict get $commands $command] : 0}]"
}
puts "[file tail $sdc_file] on $cell_count cells: clocks [join $clocks], [join $counts {, }]"
puts "HANDOFF SDC PASS"
