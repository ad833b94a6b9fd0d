#!/usr/bin/env tclsh
# ============================================================================
# remove_reset.tcl   RTL copy with one register's reset value removed
# ============================================================================

lassign $argv rtl_dir out_dir file_name register
if {$file_name eq ""} {
    set file_name evs_dispatch_port.v
}
if {$register eq ""} {
    set register disp_valid
}
if {$out_dir eq ""} {
    puts stderr "usage: remove_reset.tcl RTL_DIR OUT_DIR \[FILE\] \[REGISTER\]"
    exit 2
}

file mkdir $out_dir
foreach file [glob -directory $rtl_dir *.v] {
    file copy -force $file $out_dir
}

# The first constant assignment of the register is its reset value, and
# without it the register keeps its X through the reset.
set path [file join $out_dir $file_name]
set handle [open $path]
set lines [split [read $handle] \n]
close $handle

set index [lsearch -regexp $lines "^\\s*$register\\s*<=\\s*\[0-9\]+'\[bdh\]\[0-9a-fA-F_\]+\\s*;"]
if {$index < 0} {
    puts stderr "remove_reset: no reset assignment of $register in $file_name"
    exit 1
}
puts "remove_reset: $file_name line [expr {$index + 1}]: [string trim [lindex $lines $index]]"
set lines [lreplace $lines $index $index]

set handle [open $path w]
puts -nonewline $handle [join $lines \n]
close $handle
