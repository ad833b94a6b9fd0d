#!/usr/bin/env tclsh
# ============================================================================
# throughput_seeds.tcl   Slice throughput of the bench over seeds
# ============================================================================

proc fail {message} {
    puts "THROUGHPUT SEEDS FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set bench     ""
set label     ""
set seeds     20
set jobs      4
set timeout_s 120
set work_dir  ""
set period_ns 7.8125

for {set i 0} {$i < [llength $argv]} {incr i} {
    set arg [lindex $argv $i]
    switch -- $arg {
        -bench   { set bench     [lindex $argv [incr i]] }
        -label   { set label     [lindex $argv [incr i]] }
        -seeds   { set seeds     [lindex $argv [incr i]] }
        -jobs    { set jobs      [lindex $argv [incr i]] }
        -timeout { set timeout_s [lindex $argv [incr i]] }
        -work    { set work_dir  [lindex $argv [incr i]] }
        default  { fail "unknown argument $arg" }
    }
}

foreach {name value} [list -bench $bench -label $label -work $work_dir] {
    if {$value eq ""} {
        fail "$name is required"
    }
}
foreach value [list $seeds $jobs $timeout_s] {
    if {![string is integer -strict $value] || $value < 1} {
        fail "-seeds, -jobs and -timeout take positive whole numbers"
    }
}
set bench [file normalize $bench]
if {![file isfile $bench] || ![file executable $bench]} {
    fail "bench binary $bench not found or not executable"
}
if {[catch {exec which timeout}]} {
    fail "the timeout command is not installed"
}
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Origin of the binary
# ----------------------------------------------------------------------------
# The sign-off writes the build command beside obj/, and it starts with a
# change to the source tree that the binary was built from.
proc describe_bench {bench} {
    set lines [list "binary:  $bench"]
    lappend lines "built:   [clock format [file mtime $bench] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
    if {![catch {exec sha256sum $bench} sum]} {
        lappend lines "sha256:  [lindex $sum 0]"
    }
    set command_file [file join [file dirname [file dirname $bench]] build.log.cmd]
    set source ""
    if {[file readable $command_file]} {
        set handle [open $command_file r]
        set text [read $handle]
        close $handle
        regexp {^cd (\S+) &&} $text -> source
    }
    if {$source eq "" || [catch {exec git -C $source rev-parse HEAD} commit]} {
        lappend lines "commit:  not known, since no source tree is named in $command_file"
        return $lines
    }
    lappend lines "source:  $source"
    lappend lines "commit:  $commit (head of the source tree at this sweep)"
    if {![catch {exec git -C $source status --porcelain --untracked-files=no} changes] && $changes ne ""} {
        set files {}
        foreach line [split $changes "\n"] {
            lappend files [string range $line 3 end]
        }
        lappend lines "changes: [join $files {, }] (not committed, as the tree stands now)"
    }
    return $lines
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Each row gives its name, plusargs, figure prefix and the message of its
# throughput bound, or an empty pattern where the run must pass.
set rows {
    {workload             {+test=workload}                   ""           ""}
    {weight0              {+test=weight0}                    weight0_     {over 2\.00 with a group at weight 0$}}
    {sustained            {+test=sustained}                  sustained_   {over 2\.00 under sustained load$}}
    {"sustained, weight0" {+test=sustained +weight0_group=1} sustained_   {over 2\.00 under sustained load$}}
    {"sustained, answer"  {+test=sustained +answer=1}        sustained_   {over 2\.00 under sustained load$}}
}
set figure_names {slice_cycles_per_op all_slices_cycles_per_op noc_paused_percent}

set queue {}
for {set r 0} {$r < [llength $rows]} {incr r} {
    for {set seed 1} {$seed <= $seeds} {incr seed} {
        lappend queue [list $r $seed]
    }
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
set running  0
set finished 0
set problems {}

proc start_runs {} {
    global queue running jobs bench period_ns timeout_s rows output
    while {$running < $jobs && [llength $queue] > 0} {
        set job   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign $job r seed
        set plusargs [lindex $rows $r 1]
        set command [list timeout -k 10 $timeout_s $bench +verilator+seed+$seed +seed=$seed \
                         {*}$plusargs +period_ns=$period_ns]
        set channel [open "|[list {*}$command 2>@1]" r]
        fconfigure $channel -blocking 0 -translation auto
        set output($channel) ""
        fileevent $channel readable [list collect_run $channel $job]
        incr running
    }
}

proc collect_run {channel job} {
    global output running finished
    append output($channel) [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        switch -- [lindex $code 0] {
            CHILDSTATUS { set status [lindex $code 2] }
            CHILDKILLED { set status "killed by [lindex $code 2]" }
            default     { set status "closed with $message" }
        }
    }
    judge_run $job $output($channel) $status
    unset output($channel)
    incr running -1
    incr finished
    start_runs
    if {$running == 0} {
        set ::all_done 1
    }
}

# ----------------------------------------------------------------------------
# Judging one run
# ----------------------------------------------------------------------------
# The simulator stops at the first failure, and the benches check the
# throughput bound last, so a run that fails only on its bound shows that
# one error and no other.
proc judge_run {job text status} {
    global rows figure_names figures problems work_dir
    lassign $job r seed
    lassign [lindex $rows $r] name plusargs prefix bound
    set tag "$name seed $seed"

    set log [file join $work_dir "[string map {{ } _ , {}} $name].seed$seed.log"]
    set handle [open $log w]
    puts -nonewline $handle $text
    close $handle

    set errors {}
    foreach line [split $text "\n"] {
        if {[string match *%Error* $line] && ![string match {*Verilog $stop*} $line]} {
            lappend errors [string trim $line]
        }
    }
    set passed [regexp -line {^BENCH PASS$} $text]

    if {$status eq "124"} {
        lappend problems "$tag: timed out ($log)"
        return
    }

    set values {}
    foreach figure $figure_names {
        if {![regexp -line "^FIGURE $prefix$figure (\\S+)\$" $text -> value]
            || ![string is double -strict $value]} {
            lappend problems "$tag: no line FIGURE $prefix$figure, exit status $status ($log)"
            return
        }
        lappend values $value
    }

    # The figures to three decimals, from the counts of every slice in the
    # window; rounded, they must give the FIGURE lines.
    set slowest    0.0
    set cycles_sum 0
    set ops_sum    0
    set slices     0
    foreach {-> ops cycles} [regexp -all -inline -line \
                                 {^slice \d+: (\d+) operations in (\d+) cycles, [0-9.]+ cycles per operation$} $text] {
        if {$ops == 0} {
            lappend problems "$tag: a slice issued no operation in the window ($log)"
            return
        }
        set slowest [expr {max($slowest, double($cycles) / $ops)}]
        incr cycles_sum $cycles
        incr ops_sum    $ops
        incr slices
    }
    if {$slices < 2} {
        lappend problems "$tag: $slices slice lines in the window report, exit status $status ($log)"
        return
    }
    set all [expr {double($cycles_sum) / $ops_sum}]
    foreach exact [list $slowest $all] printed [lrange $values 0 1] {
        if {abs($exact - $printed) > 0.00501} {
            lappend problems "$tag: the slice lines give [format %.3f $exact], the FIGURE line $printed ($log)"
            return
        }
    }
    set values [list [format %.3f $slowest] [format %.3f $all] [lindex $values 2]]
    set over [expr {$slowest > 2.005}]

    if {$passed && $status eq "0" && [llength $errors] == 0} {
        if {$bound ne "" && $over} {
            lappend problems "$tag: passed with [lindex $values 0] over its bound ($log)"
            return
        }
        set verdict pass
    } elseif {$bound ne "" && $status eq "1" && [llength $errors] == 1
              && [regexp "slice cycles per operation \[0-9.\]+ $bound" [lindex $errors 0]]} {
        if {!$over} {
            lappend problems "$tag: failed its bound at [lindex $values 0] ($log)"
            return
        }
        set verdict "over bound"
    } elseif {$status eq "1" && [llength $errors] == 1
              && [regexp {never waited, so the case was not reached$} [lindex $errors 0]]} {
        # The figures stand, but the run fails: the load did not reach its
        # weight-0 case.
        lappend problems "$tag: [lindex $errors 0] ($log)"
        set verdict "case not reached"
    } else {
        set reason "exit status $status"
        if {[llength $errors] > 0} {
            set reason [lindex $errors 0]
        }
        lappend problems "$tag: $reason ($log)"
        return
    }
    set figures($r,$seed) [concat $values [list $verdict]]
}

start_runs
if {$running > 0} {
    vwait all_done
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Slice throughput, $label, seeds 1 to $seeds"
foreach line [describe_bench $bench] {
    puts "  $line"
}
puts "  runs:    [expr {$seeds * [llength $rows]}], $jobs at a time, logs in [file normalize $work_dir]"
puts ""

# per seed
for {set r 0} {$r < [llength $rows]} {incr r} {
    set name [lindex $rows $r 0]
    for {set seed 1} {$seed <= $seeds} {incr seed} {
        if {![info exists figures($r,$seed)]} {
            puts [format "%-20s seed %4d  failed, see below" $name $seed]
            continue
        }
        lassign $figures($r,$seed) slowest all paused verdict
        puts [format "%-20s seed %4d  %s  %s  %5s%%  %s" $name $seed $slowest $all $paused $verdict]
    }
}
puts ""

# table
proc range {values format} {
    if {[llength $values] == 0} {
        return "-"
    }
    set sorted [lsort -real $values]
    return "[format $format [lindex $sorted 0]] to [format $format [lindex $sorted end]]"
}

# A row counts only the runs that were judged, so a row with failed runs
# gives fewer than all seeds.
set rule "====================  =====  =============  =============  ============  =========="
puts "Cycles per operation of the slowest slice and of all slices, and the"
puts "share of window cycles in which rule C4 paused the interconnect port."
puts ""
puts $rule
puts [format "%-20s  %-5s  %-13s  %-13s  %-12s  %s" Run Seeds "Slowest slice" "All slices" "Paused (%)" "Over 2.00"]
puts $rule
for {set r 0} {$r < [llength $rows]} {incr r} {
    set slowest {}
    set all     {}
    set paused  {}
    set over    0
    for {set seed 1} {$seed <= $seeds} {incr seed} {
        if {![info exists figures($r,$seed)]} {
            continue
        }
        lassign $figures($r,$seed) a b c verdict
        lappend slowest $a
        lappend all     $b
        lappend paused  $c
        if {$a > 2.005} {
            incr over
        }
    }
    puts [format "%-20s  %-5s  %-13s  %-13s  %-12s  %s" [lindex $rows $r 0] [llength $slowest] \
              [range $slowest %.2f] [range $all %.2f] [range $paused %.1f] $over]
}
puts $rule

if {[llength $problems] > 0} {
    puts ""
    foreach problem [lsort -dictionary $problems] {
        puts "  $problem"
    }
    fail "[llength $problems] of [expr {$seeds * [llength $rows]}] runs failed other than on their throughput bound"
}
exit 0
