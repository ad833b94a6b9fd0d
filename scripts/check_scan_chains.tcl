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
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$next ne ""} {
                    lappend failures "chain $chain: net [$net getName] fans out to two scan inputs"
                }
                set next [$iterm getInst]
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
    set out_ok 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set out_ok 1
        }
    }
    if {!$out_ok} {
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
