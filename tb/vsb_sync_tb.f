// ============================================================================
// vsb_sync_tb.f  Sources of the top-level testbench, RTL first
// ============================================================================
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/sram_512x16.sv
rtl/sram_512x32.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/ref_gen.sv
rtl/seg_corr.sv
rtl/field_sync.sv
rtl/capture.sv
rtl/lane_feed.sv
rtl/lane.sv
rtl/lane_array.sv
rtl/echo_pick.sv
rtl/ghost_sub.sv
rtl/sweep_seq.sv
rtl/est_out.sv
rtl/axil_slave.sv
rtl/regs.sv
rtl/vsb_sync.sv
model/vsb_model_pkg.sv
tb/vsb_stream_pkg.sv
tb/vsb_channel_pkg.sv
tb/axil_master.sv
tb/vsb_est_sink.sv
tb/vsb_sync_tb.sv
