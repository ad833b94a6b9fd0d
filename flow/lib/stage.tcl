# ============================================================================
# stage.tcl   Stage database, hook and report helpers
# ============================================================================

# Paths of a stage in the build folder
proc stage_path {name ext} {
    return [file join $::env(BUILD_DIR) $name.$ext]
}

# Save a stage
proc stage_save {name} {
    file mkdir $::env(BUILD_DIR)
    write_db  [stage_path $name odb]
    write_def [stage_path $name def]
    puts "stage $name saved in $::env(BUILD_DIR)"
}

# Load the previous stage
proc stage_load {name} {
    set path [stage_path $name odb]
    if {![file exists $path]} {
        error "stage $name is missing: $path"
    }
    read_db $path
}

# Optional hook named by an environment variable
proc stage_hook {variable} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        puts "hook $variable: $::env($variable)"
        uplevel #0 [list source $::env($variable)]
    }
}

# Report into a file of the build folder and onto the log
proc stage_report {name command} {
    set path [file join $::env(BUILD_DIR) reports $name.rpt]
    file mkdir [file dirname $path]
    uplevel #0 [list with_output_to_variable ::stage_report_text $command]
    set text $::stage_report_text
    set channel [open $path w]
    puts $channel $text
    close $channel
    puts $text
}
