#!/usr/bin/env tclsh
# ============================================================================
# break_chain.tcl   Netlist copy with one scan chain broken
# ============================================================================

lassign $argv in_file out_file chain mode depth
if {$chain eq ""} {
    set chain 5
}
if {$mode eq ""} {
    set mode hold
}
if {$depth eq ""} {
    set depth 10
}
if {$out_file eq "" || $mode ni {hold skip}} {
    puts stderr "usage: break_chain.tcl IN.v OUT.v \[CHAIN\] \[hold|skip\] \[FLOP\]"
    exit 2
}

set handle [open $in_file]
set text [read $handle]
close $handle

# Flop whose scan input is a net, and its output net
proc next_flop {text net} {
    set pin ".SCD($net)"
    set at  [string first $pin $text]
    if {$at < 0} {
        error "break_chain: no scan input on $net"
    }
    set start [string last "sg13g2_sdf" $text $at]
    set end   [string first ";" $text $at]
    if {![regexp {\.Q\(([^()]*)\)} [string range $text $start $end] -> q_net]} {
        error "break_chain: no Q pin beside $pin"
    }
    return [list $at [string length $pin] $q_net]
}

# Walk the chain from scan_in to the flop to be broken
set scan_net "scan_in\[$chain\]"
for {set flop 1} {$flop < $depth} {incr flop} {
    set scan_net [lindex [next_flop $text $scan_net] 2]
}
lassign [next_flop $text $scan_net] at size q_net

# hold: the flop shifts its own Q, so no bit passes it. skip: the next flop
# takes the scan input of this one, so the chain is one flop short.
switch $mode {
    hold {
        set text [string replace $text $at [expr {$at + $size - 1}] ".SCD($q_net)"]
    }
    skip {
        lassign [next_flop $text $q_net] next_at next_size
        set text [string replace $text $next_at [expr {$next_at + $next_size - 1}] ".SCD($scan_net)"]
    }
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "break_chain: chain $chain, mode $mode, flop $depth with output [string trim $q_net]"
