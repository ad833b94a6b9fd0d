+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/evs_add_fifo.v
rtl/evs_clock_gate.v
rtl/evs_clock_mux.v
rtl/evs_config_bank.v
rtl/evs_core_picker.v
rtl/evs_dispatch_port.v
rtl/evs_fabric_if.v
rtl/evs_ingress.v
rtl/evs_queue_grant.v
rtl/evs_queue_manager.v
rtl/evs_reset_sync.v
rtl/evs_return_merge.v
rtl/evs_sched_regs.v
rtl/evs_slice.v
rtl/evs_sram_1p512x64.v
rtl/evs_sram_2p256x16.v
rtl/evs_sync.v
rtl/evs_test_control.v
rtl/gundi_evs.v
tb/evs_ref_model.sv
tb/gundi_evs_tb.sv
