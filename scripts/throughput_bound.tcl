#!/usr/bin/env tclsh
# ============================================================================
# throughput_bound.tcl   Bounds of the slice throughput from a seed sweep
# ============================================================================
# Reads the report of scripts/throughput_seeds.tcl and gives for each load
# the mean, the standard deviation and the largest figure over the seeds,
# and a bound, for the slowest slice and for all slices together.
#
# The bound is the figure that an exponential tail, fitted to the largest
# seeds, reaches once in 2^32 seeds, the number of seeds that the testbench
# takes (+seed is a 32-bit number). A tail of the largest k of N seeds, with
# u the (k + 1)th largest figure and b the mean excess of the k largest over
# u, reaches
#
#     u + b * ln((k / N) * 2^32)
#
# The fit is made on the largest 1%, 2% and 5% of the seeds (k at least 10),
# and the bound is the largest of the three, rounded up to two decimals.
# For a figure whose tail falls at least as fast as an exponential, the mean
# excess does not grow with the threshold, and the fit does not understate
# the far tail; the three mean excesses are printed so that this can be
# seen.

# As a check of the rule on seeds that it did not see, the same bound is
# computed from the first half of the seeds, and the figures of the second
# half that exceed it are counted.
#
# The script fails when the report cannot be read in full: a seed line that
# does not parse, a load with failed runs or missing seeds, or fewer than
# 200 seeds.

proc fail {message} {
    puts "THROUGHPUT BOUND FAIL: $message"
    exit 1
}

if {[llength $argv] != 1} {
    fail "usage: throughput_bound.tcl REPORT"
}
set report [lindex $argv 0]
if {[catch {open $report r} handle]} {
    fail "cannot read $report"
}
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Seed lines
# ----------------------------------------------------------------------------
set label ""
set loads {}
set not_reached {}
foreach line [split $text "\n"] {
    if {[regexp {^Slice throughput, (.+), seeds 1 to (\d+)$} $line -> label seeds]} {
        continue
    }
    if {![regexp {^\S.*\sseed\s+\d+\s} $line]} {
        continue
    }
    if {[regexp {^(.+?)\s+seed\s+(\d+)\s+failed, see below$} $line -> name seed]} {
        fail "$name seed $seed failed in the sweep, so its load has no bound"
    }
    if {![regexp {^(.+?)\s+seed\s+(\d+)\s+(\d+\.\d{3})\s+(\d+\.\d{3})\s+(\d+\.\d)%\s+(pass|over bound|case not reached)$} \
              $line -> name seed slowest all paused verdict]} {
        fail "line not understood: $line"
    }
    if {[lsearch -exact $loads $name] < 0} {
        lappend loads $name
    }
    if {[info exists figure($name,$seed)]} {
        fail "$name seed $seed is given twice"
    }
    set figure($name,$seed) [list $slowest $all]
    if {$verdict eq "case not reached"} {
        dict incr not_reached $name
    }
}
if {$label eq ""} {
    fail "no header line 'Slice throughput, ..., seeds 1 to N' in $report"
}
if {[llength $loads] == 0} {
    fail "no seed lines in $report"
}
if {$seeds < 1000} {
    fail "$seeds seeds are too few: the tail of 1% of each half needs 1,000"
}
foreach name $loads {
    for {set seed 1} {$seed <= $seeds} {incr seed} {
        if {![info exists figure($name,$seed)]} {
            fail "$name has no line for seed $seed"
        }
    }
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc deviation {values} {
    set m [mean $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + ($value - $m) ** 2}]
    }
    return [expr {sqrt($sum / ([llength $values] - 1))}]
}

# Returns the bound and the mean excess b of each tail share.
proc tail_bound {values} {
    set n [llength $values]
    set sorted [lsort -real -decreasing $values]
    set raw    -1.0
    set excesses {}
    foreach share {0.01 0.02 0.05} {
        set k [expr {max(10, int($n * $share))}]
        set u [lindex $sorted $k]
        set excess 0.0
        foreach value [lrange $sorted 0 [expr {$k - 1}]] {
            set excess [expr {$excess + $value - $u}]
        }
        set b [expr {$excess / $k}]
        lappend excesses $b
        set raw [expr {max($raw, $u + $b * log((double($k) / $n) * 2.0 ** 32))}]
    }
    set bound [expr {ceil($raw * 100.0 - 1e-9) / 100.0}]
    return [list $bound {*}$excesses]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set half [expr {$seeds / 2}]
puts "Slice throughput bounds, $label, seeds 1 to $seeds, from $report"
puts ""
set rule "====================  =======  =====  =====  =====  ======  ======  ======  =====  ============"
puts $rule
puts [format "%-20s  %-7s  %-5s  %-5s  %-5s  %-6s  %-6s  %-6s  %-5s  %s" \
          Load Figure Mean Std Max "b 1%" "b 2%" "b 5%" Bound "Second half"]
puts $rule
foreach name $loads {
    foreach column {0 1} figure_name {slowest all} {
        set values {}
        for {set seed 1} {$seed <= $seeds} {incr seed} {
            lappend values [lindex $figure($name,$seed) $column]
        }
        lassign [tail_bound $values] bound b1 b2 b5
        set sorted [lsort -real $values]

        # the rule on the first half, tried on the second
        set half_bound [lindex [tail_bound [lrange $values 0 [expr {$half - 1}]]] 0]
        set over 0
        foreach value [lrange $values $half end] {
            if {$value > $half_bound} {
                incr over
            }
        }
        puts [format "%-20s  %-7s  %.3f  %.3f  %.3f  %.4f  %.4f  %.4f  %.2f   %d over %.2f" \
                  [expr {$column == 0 ? $name : ""}] $figure_name [mean $values] [deviation $values] \
                  [lindex $sorted end] $b1 $b2 $b5 $bound $over $half_bound]
    }
}
puts $rule
puts ""
puts "Mean and Std: mean and standard deviation over the seeds. b 1%, 2%"
puts "and 5%: mean excess of the largest 1%, 2% and 5% of the seeds over the"
puts "next. Bound: the largest of u + b * ln((k / N) * 2^32) over the three"
puts "tails, rounded up. Second half: seeds [expr {$half + 1}] to $seeds above the bound"
puts "that the same rule takes from seeds 1 to $half alone."
dict for {name count} $not_reached {
    puts ""
    puts "$name: $count of $seeds runs did not reach their weight-0 case, so"
    puts "their figures are of a load in which no handle of that group waited."
}
exit 0
