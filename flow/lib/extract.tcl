# ============================================================================
# extract.tcl   Extracted parasitics of a routed stage, by corner
# ============================================================================

# The platform's wire values, which every stage reads, also set the via
# resistances in the database, to a tenth of the technology LEF's. This
# puts the values of the LEF file back and returns how many it set.
proc restore_via_resistances {lef} {
    set channel [open $lef]
    set technology [read $channel]
    close $channel

    set tech [ord::get_db_tech]
    set layer NULL
    set restored 0
    foreach line [split $technology \n] {
        if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^END\M} $line]} {
            set layer NULL
        } elseif {$layer ne "NULL" && [$layer getType] eq "CUT"
                  && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
            puts "via resistance [$layer getName]: $ohms ohm"
            incr restored
        }
    }
    if {$restored == 0} {
        error "no via resistance found in $lef"
    }
    return $restored
}

# Writes DIR/PREFIX_typ.spef, _slow.spef and _fast.spef and returns their
# paths in that order. Options go to extract_parasitics as given. The
# extraction rules hold no via resistance, so the LEF's values are put
# back first.
proc extract_corners {dir prefix {options {}}} {
    file mkdir $dir
    restore_via_resistances [lindex $::lef_files 0]

    extract_parasitics {*}$options \
        -ext_model_file [file join $::platform_dir rcx_patterns.rules]

    set nominal [file join $dir ${prefix}_typ.spef]
    write_spef $nominal

    # The platform's extraction rules are nominal. As a corner estimate, the
    # slow and fast files carry 12% more and 12% less capacitance, and they
    # differ from the typical file in the capacitance unit alone.
    set paths [list $nominal]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set path [file join $dir ${prefix}_$corner.spef]
        set source [open $nominal]
        set target [open $path w]
        set found 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                puts $target "*C_UNIT $scale PF"
                set found 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$found} {
            error "no *C_UNIT 1 PF line in $nominal"
        }
        lappend paths $path
    }
    return $paths
}
