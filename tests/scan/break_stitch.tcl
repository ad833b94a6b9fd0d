# ============================================================================
# break_stitch.tcl   Bad input for the chain check: one flop shifts itself
# ============================================================================

# Source after reading a stitched database: the hundredth scan flop takes
# its own output on SCD, which cuts its chain in two.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr count] == 100} {
        break
    }
}
set scd [$inst findITerm SCD]
$scd disconnect
$scd connect [[$inst findITerm Q] getNet]
puts "break_stitch: [$inst getName] now shifts its own output"
