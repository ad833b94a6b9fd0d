# ============================================================================
# scan_swap.tcl   Swap registers for scan flops after the floorplan
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]

if {$scan_enable eq "NULL"} {
    error "scan_swap: net scan_en not found"
}

# Plain register to scan flop of the same drive
set scan_master_of {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The shift-clock divider clocks the scan chains, so its flops stay plain.
set unscanned_pattern {u_test[./]*}

set swapped  0
set kept     0
set targets  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_master_of $master_name]} {
        continue
    }
    if {[string match $unscanned_pattern [$inst getName]]} {
        incr kept
        continue
    }
    lappend targets $inst
}

foreach inst $targets {
    set name        [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_master [$db findMaster [dict get $scan_master_of $master_name]]
    set scan_inst   [odb::dbInst_create $block $scan_master "${name}__scan"]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }

    # Until the chains are stitched each flop shifts its own output.
    [$scan_inst findITerm SCE] connect $scan_enable
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}__q"]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan_swap: $swapped registers swapped, $kept divider flops kept plain"
