# ============================================================================
# synth.tcl   Synthesis of the block at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------------
set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SYNTH_SDC)
set threads    $::env(THREADS)

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ram_1p     RM_IHPSG13_1P_512x64_c2_bm_bist
set ram_2p     RM_IHPSG13_2P_256x16_c2_bm_bist

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty $cell_lib
read_liberty $kit/sg13g2_sram/lib/${ram_1p}_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${ram_2p}_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/${ram_1p}.lef
read_lef -library $kit/sg13g2_sram/lef/${ram_2p}.lef

# Scan flops are swapped in after the floorplan; fill, decap and antenna
# cells are for the layout alone.
set_dont_use {sg13g2_sdf* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A trial may size the block by NUM_SLICES; the RTL default is the design.
if {[info exists ::env(NUM_SLICES)] && $::env(NUM_SLICES) ne ""} {
    read_rtl -top $top -parameter NUM_SLICES=$::env(NUM_SLICES) {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}

# Registers keep their source names and are neither joined nor dropped, so
# that the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_design_area
report_cell_usage
report_wns -max
report_tns -max
report_checks -path_count 5 -format end
report_checks -path_count 1

write_netlist $out_dir/$top.v
