# ============================================================================
# clocks.tcl   Clock arrival measures and hand delay chains
# ============================================================================
# Shared by the clock stage, which balances the group trees with placement
# parasitics, and the route stage, which balances them again on global
# routes.

# Register clock pins behind a net, through the buffers and gates of the tree
proc clock_sinks {net} {
    set sinks {}
    set open [list $net]
    while {[llength $open]} {
        set next {}
        foreach net $open {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set open $next
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# Buffers in series ahead of a load pin until its sinks reach the target
proc delay_branch {name load sinks target} {
    set before [mean_arrival $sinks]
    set count 0
    while {[mean_arrival $sinks] < $target - 0.03 && $count < 60} {
        incr count
        set inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load \
            -buffer_name ${name}_$count -net_name ${name}_net$count]
        lappend ::hand_clock_cells [get_full_name $inst]
        set load [get_pins -of_objects $inst -filter "direction == input"]
    }
    puts [format "%-36s %2d buffers, %.3f -> %.3f ns, target %.3f ns" \
        $name $count $before [mean_arrival $sinks] $target]
}

# Loads of a group clock net, those of the SRAM spines apart
proc group_clock_loads {net spine} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        set on_spine [string match sram_clock_* $name]
        if {($spine eq "" && !$on_spine) || ($spine ne "" && [string match ${spine}_* $name])} {
            lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# Every group tree, sched and fabric, to the latest mean latency of the
# sched groups or 1 ns after the latest SRAM spine, whichever is later,
# and each SRAM spine to 1 ns ahead of it, with the group
# clock mux selects held at the functional value. Spines are given as
# {group name sinks}; the new buffers' names end with the suffix.
proc balance_group_clocks {suffix spines} {
    set selects [get_pins -of_objects [get_cells *.u_mux_*.u_cell] -filter "lib_pin_name == S"]
    set_case_analysis 0 $selects
    set latency {}
    foreach mux [insts_named gen_group_clock*.u_mux_sched.u_cell] {
        set group [regsub {.*gen_group_clock\[(\d)\].*} [inst_name $mux] {\1}]
        dict set latency $group [mean_arrival [clock_sinks [[$mux findITerm X] getNet]]]
    }
    # The SRAM spines can only be delayed as well, so the registers go no
    # earlier than 1 ns after the latest spine.
    set spine_latency 0.0
    foreach spine $spines {
        set spine_latency [expr {max($spine_latency, [mean_arrival [lindex $spine 2]])}]
    }
    set target [expr {max([tcl::mathfunc::max {*}[dict values $latency]], $spine_latency + 1.0)}]
    puts [format "sched register latency by group %s, latest SRAM spine %.3f ns, target %.3f ns" \
        $latency $spine_latency $target]

    foreach domain {sched fabric} {
        foreach mux [insts_named gen_group_clock*.u_mux_$domain.u_cell] {
            set group [regsub {.*gen_group_clock\[(\d)\].*} [inst_name $mux] {\1}]
            set net [[$mux findITerm X] getNet]
            delay_branch ${domain}_clock_delay_$group$suffix [group_clock_loads $net ""] [clock_sinks $net] $target
        }
    }

    set sched_mux {}
    foreach mux [insts_named gen_group_clock*.u_mux_sched.u_cell] {
        dict set sched_mux [regsub {.*gen_group_clock\[(\d)\].*} [inst_name $mux] {\1}] $mux
    }
    foreach spine $spines {
        lassign $spine group name pins
        set mux [dict get $sched_mux $group]
        delay_branch ${name}_delay$suffix [group_clock_loads [[$mux findITerm X] getNet] $name] $pins \
            [expr {$target - 1.0}]
    }
    unset_case_analysis $selects
}

# The SRAM spines of the clock stage, found again by their tap buffers
proc sram_spines {} {
    set sinks_of {}
    foreach inst [insts_named sram_clock_*_tap*] {
        if {![regexp {^(sram_clock_(\d)_[a-z_0-9]+?)_tap\d+$} [inst_name $inst] -> name group]} {
            error "SRAM clock tap [inst_name $inst] has no spine name"
        }
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                dict lappend sinks_of [list $group $name] \
                    [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set spines {}
    dict for {key sinks} $sinks_of {
        lappend spines [list {*}$key $sinks]
    }
    return $spines
}
