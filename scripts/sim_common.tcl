# ============================================================================
# sim_common.tcl   Simulator command and delayed kit cell models
# ============================================================================

# Both callers define fail and repo before sourcing this file.

# ----------------------------------------------------------------------------
# Simulator command
# ----------------------------------------------------------------------------
# SIM overrides the command that the make include gives.
proc make_value {file name} {
    set values {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([A-Z_]+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
            dict set values $key $value
        }
    }
    close $handle
    if {![dict exists $values $name]} {
        return ""
    }
    set value [dict get $values $name]
    while {[regexp {\$\(([A-Z_]+)\)} $value -> inner]} {
        if {![dict exists $values $inner]} {
            return ""
        }
        regsub {\$\([A-Z_]+\)} $value [dict get $values $inner] value
    }
    return $value
}

proc simulator_command {repo} {
    if {[info exists ::env(SIM)] && $::env(SIM) ne ""} {
        set sim $::env(SIM)
    } else {
        set sim [make_value [file join $repo tools tools.mk] RUN_SIM]
    }
    if {$sim eq "" || [auto_execok [lindex $sim 0]] eq ""} {
        fail "simulator command '$sim' not found"
    }
    return $sim
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flops update Q in zero time, so a flop behind more clock
# buffers would take its neighbour's new value. A copy of the models gives
# every flop output 50 ps. Returns the copy, the primitives and the SRAM
# model folder.
proc delayed_cell_models {work_dir} {
    set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
    set cell_models [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v]
    set primitives  [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]
    set sram_dir    [file join $kit sg13g2_sram verilog]
    foreach file [list $cell_models $primitives] {
        if {![file readable $file]} {
            fail "kit model $file not readable"
        }
    }

    file mkdir $work_dir
    set handle [open $cell_models]
    set models [read $handle]
    close $handle

    set delayed 0
    set patched {}
    set module ""
    foreach line [split $models \n] {
        regexp {^module\s+(\w+)} $line -> module
        if {[string match sg13g2_*df* $module]
            && [regsub {^(\s*)buf\s*\((Q|Q_N)\s*,} $line {\1buf #(0.05) (\2,} line]} {
            incr delayed
        }
        lappend patched $line
    }
    if {$delayed == 0} {
        fail "no flop output found in $cell_models"
    }
    set delayed_models [file join $work_dir sg13g2_stdcell_delayed.v]
    set handle [open $delayed_models w]
    puts -nonewline $handle [join $patched \n]
    close $handle
    return [list $delayed_models $primitives $sram_dir]
}
