# ============================================================================
# scan_common.tcl   Scan group and synchronizer queries
# ============================================================================

# Group of a register from its clock
# Follow the clock pin back through clock gates and buffers to the group
# clock mux, whose instance name carries the group index.
proc scan_group_of {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return -1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        if {[regexp {gen_group_clock\\?\[(\d)\\?\]} [$inst getName] -> group]} {
            return $group
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return -1
        }
    }
    return -1
}

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable when the chain is unloaded.
proc scan_is_sync_first {inst} {
    return [regexp {(u_sync_[a-z_]+|u_[a-z]+_reset)\.stage\\?\[0\\?\]} [$inst getName]]
}

