# ============================================================================
# netlist.tcl   Verilog netlist of a saved stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage $::env(STAGE)
stage_load $stage
write_verilog [stage_path $stage v]
puts "netlist of $stage written"
