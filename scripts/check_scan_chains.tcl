# ============================================================================
# check_scan_chains.tcl   Chain lengths, group shares and chain ends
# ============================================================================

# Usage: read a database or DEF first, then source this file. It traces
# every chain from scan_in[k] to scan_out[k] through the SCD and Q pins,
# and fails on a broken chain, an unstitched scan flop, a chain outside its
# group, lengths more than 5 apart, a group share outside 23 to 27%, or a
# chain ending on the first stage of a synchronizer.

set block       [ord::get_db_block]
set chain_count 16
set max_spread  5
set share_low   23.0
set share_high  27.0
set failures    {}

source [file join [file dirname [info script]] scan_common.tcl]

# ----------------------------------------------------------------------------
# Chain links through port and repair buffers
# ----------------------------------------------------------------------------
# Placement buffers the ports, and repair may buffer a link or put an
# inverter pair on it, so a link is followed through buffers and inverters
# to the scan inputs and ports it reaches. One reached through an odd
# number of inverters would shift inverted data and counts as a fault.
proc scan_reach {net depth inverted} {
    set cells {}
    set ports {}
    if {$depth > 16} {
        return [list $cells $ports]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports [list [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set out    ""
        set flip   $inverted
        if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
            lappend cells [list $inst $inverted]
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
            set out [[$inst findITerm X] getNet]
        } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
            set out  [[$inst findITerm Y] getNet]
            set flip [expr {!$inverted}]
        }
        if {$out ne "" && $out ne "NULL"} {
            lassign [scan_reach $out [expr {$depth + 1}] $flip] more_cells more_ports
            lappend cells {*}$more_cells
            lappend ports {*}$more_ports
        }
    }
    return [list $cells $ports]
}

proc scan_next_on {net} {
    return [lindex [scan_reach $net 0 0] 0]
}

proc scan_ports_on {net} {
    return [lindex [scan_reach $net 0 0] 1]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set all_scan {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set all_scan [$inst getName] 0
    }
}
set total [dict size $all_scan]
if {$total == 0} {
    error "check_scan_chains: the design holds no scan flop"
}

# ----------------------------------------------------------------------------
# Trace each chain
# ----------------------------------------------------------------------------
set lengths {}
set group_count {0 0 1 0 2 0 3 0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group  [expr {$chain / 4}]
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL"} {
        lappend failures "chain $chain: no port scan_in\[$chain\]"
        continue
    }
    set net    [$in_term getNet]
    set length 0
    set last   ""
    while 1 {
        set found [scan_next_on $net]
        set next  ""
        if {[llength $found] > 1} {
            lappend failures "chain $chain: net [$net getName] reaches [llength $found] scan inputs"
        }
        if {[llength $found] > 0} {
            lassign [lindex $found 0] next inverted
            if {$inverted} {
                lappend failures "chain $chain: the link into [$next getName] is inverted"
            }
        }
        if {$next eq ""} {
            break
        }
        set name [$next getName]
        if {[dict get $all_scan $name] != 0} {
            lappend failures "chain $chain: $name is on two chains or in a loop"
            break
        }
        dict set all_scan $name [expr {$chain + 1}]
        set clock_group [scan_group_of [$next findITerm CLK]]
        if {$clock_group != $group} {
            lappend failures "chain $chain: $name is clocked by group $clock_group, not $group"
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend failures "chain $chain: $name has no output net"
            break
        }
    }
    if {[lsearch -exact [scan_ports_on $net] [list "scan_out\[$chain\]" 0]] < 0} {
        lappend failures "chain $chain: does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [scan_is_sync_first $last]} {
        lappend failures "chain $chain: ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    dict incr group_count $group $length
    puts [format "chain %2d  group %d  length %5d" $chain $group $length]
}

# ----------------------------------------------------------------------------
# Balance and shares
# ----------------------------------------------------------------------------
set unstitched 0
dict for {name chain} $all_scan {
    if {$chain == 0} {
        incr unstitched
    }
}
if {$unstitched > 0} {
    lappend failures "$unstitched scan flops are on no chain"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "chain lengths: $shortest to $longest (spread [expr {$longest - $shortest}], limit $max_spread)"
if {$longest - $shortest > $max_spread} {
    lappend failures "chain lengths spread by [expr {$longest - $shortest}] flops"
}
dict for {group count} $group_count {
    set share [expr {100.0 * $count / $total}]
    puts [format "group %d  %5d flops  %5.2f%%" $group $count $share]
    if {$share < $share_low || $share > $share_high} {
        lappend failures [format "group %d holds %.2f%% of the scan flops" $group $share]
    }
}

if {[llength $failures] > 0} {
    foreach line $failures {
        puts "FAIL: $line"
    }
    puts "SCAN CHAINS FAIL"
    exit 1
}
puts "SCAN CHAINS PASS ($total flops in $chain_count chains)"
