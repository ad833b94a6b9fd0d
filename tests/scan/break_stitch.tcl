# ============================================================================
# break_stitch.tcl   Bad input for the chain check: one flop shifts itself
# ============================================================================

# Source after reading a stitched database: the tenth flop of chain 5 takes
# its own output on SCD, which cuts the chain in two.
set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[5\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set inst [$iterm getInst]
        }
    }
    set net [[$inst findITerm Q] getNet]
}
set scd [$inst findITerm SCD]
$scd disconnect
$scd connect $net
puts "break_stitch: [$inst getName] now shifts its own output"
