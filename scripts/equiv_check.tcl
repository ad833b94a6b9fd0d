#!/usr/bin/env tclsh
# ============================================================================
# equiv_check.tcl   Equivalence of a netlist against the RTL
# ============================================================================

proc fail {message} {
    puts "EQUIV FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set netlist      ""
set work_dir     ""
set template     ""
set hints_dir    ""
set top          ""
set clocks       {}
set hold         {}
set reset        {}
set reset_ticks  2
set drop_ports   {}
set libraries    {}
set threads      4
set budget_s     1200
set rtl_files    {}

for {set i 0} {$i < [llength $argv]} {incr i} {
    set arg [lindex $argv $i]
    switch -- $arg {
        -netlist  { set netlist      [lindex $argv [incr i]] }
        -work     { set work_dir     [lindex $argv [incr i]] }
        -template { set template     [lindex $argv [incr i]] }
        -hints    { set hints_dir    [lindex $argv [incr i]] }
        -top      { set top          [lindex $argv [incr i]] }
        -clocks   { set clocks       [lindex $argv [incr i]] }
        -hold     { set hold         [lindex $argv [incr i]] }
        -reset    { set reset        [lindex $argv [incr i]] }
        -ticks    { set reset_ticks  [lindex $argv [incr i]] }
        -drop     { set drop_ports   [lindex $argv [incr i]] }
        -libs     { set libraries    [lindex $argv [incr i]] }
        -threads  { set threads      [lindex $argv [incr i]] }
        -budget   { set budget_s     [lindex $argv [incr i]] }
        default {
            if {[string match -* $arg]} {
                fail "unknown argument $arg"
            }
            lappend rtl_files $arg
        }
    }
}

foreach {name value} [list -netlist $netlist -work $work_dir -template $template \
                          -hints $hints_dir -top $top -clocks $clocks -libs $libraries] {
    if {$value eq ""} {
        fail "$name is required"
    }
}
if {[llength $rtl_files] == 0} {
    fail "no RTL files given"
}
foreach value [list $threads $budget_s $reset_ticks] {
    if {![string is integer -strict $value]} {
        fail "-threads, -budget and -ticks take whole numbers"
    }
}
foreach file [concat [list $netlist $template] $libraries $rtl_files] {
    if {![file readable $file]} {
        fail "$file not readable"
    }
}
if {![file isdirectory $hints_dir]} {
    fail "synthesis stages $hints_dir not found"
}

# ----------------------------------------------------------------------------
# Commands from make
# ----------------------------------------------------------------------------
foreach name {EQUIV EQUIV_REF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {[auto_execok [lindex $::env($name) 0]] eq ""} {
        fail "command '[lindex $::env($name) 0]' not found"
    }
}
set equiv_cmd $::env(EQUIV)
set ref_cmd   $::env(EQUIV_REF)

set timer [auto_execok /usr/bin/time]
if {$timer eq ""} {
    fail "/usr/bin/time not found"
}

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so the run folder is resolved and the inputs go one level below.
set rtl_files [lmap file $rtl_files {file normalize $file}]
set netlist   [file normalize $netlist]
set template  [file normalize $template]
set hints_dir [file normalize $hints_dir]

file mkdir $work_dir
set work_dir [file normalize $work_dir]
if {[file type $work_dir] eq "link"} {
    set work_dir [file normalize [file join [file dirname $work_dir] [file readlink $work_dir]]]
}
set input_dir [file join $work_dir in]
file delete -force $input_dir
file mkdir $input_dir
foreach old {job.yaml report.json equiv.log equiv.out reference.log time.txt} {
    file delete -force [file join $work_dir $old]
}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
set golden [file join $input_dir golden.v]
set started [clock milliseconds]
if {[catch {exec {*}$ref_cmd $golden {*}$rtl_files > [file join $work_dir reference.log] 2>@1} message]} {
    puts [exec tail -20 [file join $work_dir reference.log]]
    fail "reference not written: [lindex [split $message \n] 0]"
}
if {![file exists $golden] || ![file exists $golden.boxes]} {
    fail "reference or its box list missing after the reference step"
}
puts [format "reference  %-44s %6.1f s" [file tail $golden] \
          [expr {([clock milliseconds] - $started) / 1000.0}]]

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
# Scan outputs are wired to the chain ends, which the RTL lacks, so they are
# taken out of the port list and kept as internal wires.
set handle [open $netlist]
set text [read $handle]
close $handle

if {![regexp -indices "module\\s+$top\\s*\\(" $text module_open]} {
    fail "no module $top in $netlist"
}
set port_start [expr {[lindex $module_open 1] + 1}]
set header_end [string first ");" $text $port_start]
if {$header_end < 0} {
    fail "no port list of $top in $netlist"
}
set ports {}
foreach port [split [string range $text $port_start [expr {$header_end - 1}]] ,] {
    lappend ports [string trim $port]
}
foreach port $drop_ports {
    set index [lsearch -exact $ports $port]
    if {$index < 0} {
        fail "port $port not in the netlist's port list"
    }
    set ports [lreplace $ports $index $index]
    set pattern "\\n(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;"
    if {[regsub -all $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        fail "no single output declaration of $port in $netlist"
    }
}
set header_end [string first ");" $text $port_start]
set text "[string range $text 0 [expr {$port_start - 1}]][join $ports ",\n    "][string range $text $header_end end]"

set candidate [file join $input_dir netlist.v]
set handle [open $candidate w]
puts -nonewline $handle $text
close $handle
puts [format "netlist    %-44s %s" [file tail $netlist] \
          [expr {[llength $drop_ports] ? "ports taken off: $drop_ports" : "as written"}]]

# ----------------------------------------------------------------------------
# Synthesis stages
# ----------------------------------------------------------------------------
set stages [file join $input_dir stages]
file copy $hints_dir $stages

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
proc quoted_list {items} {
    return [join [lmap item $items {string cat ' $item '}] ", "]
}

proc pin_map {items} {
    set entries {}
    foreach item $items {
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([01])$} $item -> name value]} {
            fail "input setting '$item' is not NAME=0 or NAME=1"
        }
        lappend entries "$name: $value"
    }
    return [join $entries ", "]
}

set handle [open $template]
set job [read $handle]
close $handle
set job [string map [list \
    @GOLDEN@    in/golden.v \
    @BOXES@     in/golden.v.boxes \
    @CANDIDATE@ in/netlist.v \
    @TOP@       $top \
    @LIBS@      [quoted_list [lmap file $libraries {file normalize $file}]] \
    @CLOCKS@    [quoted_list $clocks] \
    @CONSTANTS@ [pin_map $hold] \
    @RESET@     [pin_map $reset] \
    @RESET_CYCLES@ $reset_ticks \
    @HINTS@     in/stages \
    @THREADS@   $threads \
    @BUDGET@    $budget_s \
    @REPORT@    report.json \
    @LOG@       equiv.log] $job]
if {[llength $reset]} {
    regsub -all -line {^#reset# } $job "" job
} else {
    regsub -all -line {^#reset# .*\n} $job "" job
}
if {[regexp {@[A-Z_]+@} $job field]} {
    fail "template field $field not filled"
}
set handle [open [file join $work_dir job.yaml] w]
puts -nonewline $handle $job
close $handle

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cd $work_dir
puts "proof      $work_dir"
set output [file join $work_dir equiv.out]
set status [catch {exec $timer -f "%e %M" -o time.txt {*}$equiv_cmd job.yaml > $output 2>@1} message options]
set exit_code 0
if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] ne "CHILDSTATUS"} {
        fail "proof did not run: $message"
    }
    set exit_code [lindex $error_code 2]
}

puts [exec tail -8 $output]

set wall_s "?"
set peak_mb "?"
if {[file readable time.txt]} {
    set handle [open time.txt]
    set last [lindex [split [string trim [read $handle]] \n] end]
    close $handle
    if {[scan $last "%f %d" wall peak_kb] == 2} {
        set wall_s [format %.0f $wall]
        set peak_mb [expr {$peak_kb / 1024}]
    }
}
puts "time       $wall_s s wall, $peak_mb MB peak, $threads threads, budget $budget_s s"

# Only a proof counts: a difference, no answer and a refused input all fail.
if {$exit_code != 0} {
    fail "exit $exit_code, see $output"
}
puts "EQUIV PASS: [file tail $netlist] equals the RTL of $top"
